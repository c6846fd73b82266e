Run own-checks-2: scan flush, flat timing and clock report on place-3
===================================================================

The project's own checks ran on the routed partition of signoff-slice-5 and
the routed top of place-3 (``make scan-flush flat-timing clock-report``):
the flow's final netlists, the top's extracted parasitics, and the
partition's netlist and parasitics from its sign-off run.

- Scan flush. Four patterns shifted through every chain at once. The
  partition's 2 chains (2,177 and 2,178 flops) and the top's 24 chains (16
  through the partitions and 8 of 1,359 flops, 45,712 flops in all)
  returned every bit one chain length later, with the expected inversions:
  0 mismatches.
- Flat timing, with the partition's netlist linked into each instance and
  its parasitics read by path. Setup at SS in the functional mode is met
  with +12.9 ps (TNS 0), on the tree's wire stage into the root adder
  (``u_reduce.wire_sum[0][1]`` to ``u_reduce.u_root.s1_y_ext[0]``). The
  worst path across a partition edge has +52.3 ps of setup, from slice 6's
  write valid into its feeder. Hold at FF is +8.1 ps in both modes, on the
  reset pin register, and +20.5 ps across a partition edge. The shift mode
  meets setup by 5.4 ns. The 114 drivers without parasitics are unused
  carry outputs of full adders; the script fails on any such driver that
  has a load.
- Clock report, insertion delay at the registers' clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Min / mean / max (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
   * - SS
     - partition alone
     - 182.1 / 197.9 / 211.7
     - 29.6
     - 15.1
   * - FF
     - partition alone
     - 104.4 / 112.4 / 118.6
     - 14.2
     - 7.4
   * - SS
     - top's own registers
     - 407.5 / 431.2 / 518.7
     - 111.2
     - 23.0
   * - FF
     - top's own registers
     - 238.2 / 254.2 / 323.0
     - 84.8
     - 11.4

The top's port registers now lie within 23.0 ps of their mean at SS (38.3 ps
in own-checks-1), inside the 30 ps that the flow's clock tree aims at. Sign-off
allows 5% of the period on ASAP7 (55.6 ps), and not 30 ps as own-checks-1
read it.

.. list-table::
   :header-rows: 1

   * - Figure
     - own-checks-1
     - own-checks-2
   * - Flat setup at SS, functional (ps)
     - -48.9
     - +12.9
   * - Flat hold at FF (ps)
     - +11.2
     - +8.1
   * - Chains flushed, mismatches
     - 26, 0
     - 26, 0

Not checked: the cell models that the scan flush builds from Liberty were not
compared with the kit's in a second simulator, and only the shift path is
exercised. Flat timing checks setup at SS and hold at FF only.

Flat timing and the clock report were run again on the top after its grid
cuts were spread in the ECO stage (the layout of signoff-top-6): setup at SS
+12.9 ps, hold at FF +8.4 ps in both modes. The clock figures at SS stayed
the same, and at FF the top's own registers read 241.3 / 257.3 / 328.8 ps
(skew 87.4 ps, port registers within 11.3 ps of their mean).
