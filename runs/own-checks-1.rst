Run own-checks-1: scan flush, flat timing and clock report
==========================================================

The project's own checks ran on the routed partition and the routed top of
signoff-top-1 (the flow's final netlists, and the parasitics that sign-off
extracted).

- Scan flush. Four patterns (alternating, walking one, walking zero, random)
  shifted through every chain at once. The partition's 2 chains (2,177 and
  2,178 flops) and the top's 24 chains (16 through the partitions and 8 of
  1,359 flops, 45,712 flops in all) returned every bit one chain length
  later, with the expected inversions: 0 mismatches.
- Flat timing, with the partition's netlist linked into the top and each
  instance's parasitics read by path: setup at SS in the functional mode
  -48.9 ps (TNS -460.5 ps), all inside the top from the tree root's result
  register to the scale multiplier. The worst path across a partition edge
  has +146 ps of setup and +29.2 ps of hold. Hold at FF is +11.2 ps, and the
  shift mode passes.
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
     - 360.0 / 405.1 / 498.0
     - 138.0
     - 38.3
   * - FF
     - top's own registers
     - 216.5 / 251.9 / 326.6
     - 110.1
     - 23.6

At SS the top's port registers sit up to 38.3 ps from their mean, above the
30 ps that sign-off allows on ASAP7. Sign-off's clocks check judges this on
the top.

Not checked: the cell models that the scan flush builds from Liberty were not
compared with the kit's in a second simulator, and only the shift path is
exercised. Flat timing checks setup at SS and hold at FF only.
