Run own-checks-3: own checks in make-signoff-1, and on bad inputs
=================================================================

``make signoff`` ran the project's own checks after the command, on the
layouts of signoff-slice-6 and signoff-top-7 (``make own-checks``). Flat
timing and the clock report read the netlists and parasitics that sign-off
extracted.

- Scan flush: the partition's 2 chains and the top's 24 (16 through the
  partitions and 8 of 1,359 flops) returned every bit one chain length
  later: 0 mismatches.
- Flat timing, with each partition instance's parasitics read by path:
  setup at SS +26.2 ps in the functional mode and +5,406 ps in the shift
  mode, hold at FF +8.2 ps in both, TNS 0. own-checks-2 read +12.9 ps of
  setup because it took the top's netlist and parasitics from the flow, as
  sign-off had not yet extracted that layout.
- Clock report, port registers from the mean of their level, against 5% of
  the period (55.6 ps): partition 15.1 ps at SS and 7.4 ps at FF; the top's
  own 23.8 ps at SS and 11.3 ps at FF; each partition inside the top 15.1
  ps at SS. Insertion at SS: top 408.5 to 524.4 ps, partitions 403.8 to
  440.8 ps.
- Four-state reset on the final netlists: no stream control output unknown
  after a reset of 4 cycles, and the 1x1 matrix returned 37 beats.
- Floorplan check of the routed levels (fill and decap cells left out):
  utilization 64.5% of the rows for the partition (at most 70%) and 29.0%
  for the top (at most 60%), SLVT share 0% and 7.2% (at most 25%), and
  every scan, pin, macro and supply item passed.

The scan flush then moved from Verilator to the team's simulator
(commit 8ee0896). ``make own-checks`` ran again on the same layouts with it:
every chain flushed with 0 mismatches, and the other checks gave the
figures above, in 86 s for all of them.

Bad inputs
----------

``make bad-inputs`` then ran each check once on a bad input made from these
results, and each failed with its own message (the scan flush in both
simulators; in the team's, the unclocked flop's chain read unknown bits):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan flush
     - Partition netlist with the first scan flop's clock pin tied low
     - chain 0: 4,384 of 8,723 bits wrong
   * - Flat timing
     - Partition parasitics with every capacitance times 10
     - setup at SS -2,917 ps
   * - Clock report
     - Partition parasitics with the odd-numbered leaf clock nets' capacitance times 30
     - port registers 90.3 ps from their mean, against 55.6
   * - Floorplan check
     - Placed partition with every other cell swapped to SLVT and 4,000 BUFx24 stacked on one row
     - SLVT 41.8% against 25%, utilization 93.2% against 70%

The four-state simulation failed on the real design before its fix
(record xprop-1), the equivalence run on a netlist with one AND2 changed to
an OR2 (xprop-1), and the floorplan check on a copy with a bank flipped
(place-1).
