Runs signoff-slice-1 to signoff-slice-4: first whole sign-offs of the partition
===============================================================================

The routed partition went through the whole sign-off three times. The report
excerpts of the first and third runs are ``slice_full_1_signoff.txt`` and
``slice_full_3_signoff.txt``; the second run's figures below are from its
report.

First run. Nine checks failed:

- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on
  ``test=onetile`` alone, whose port time the specification did not give yet
  (see bench-1).
- ``equiv`` and ``rtl``: every register's next state differed, and both scan
  outputs. The layout's netlist came from an older synthesis than the one the
  check compared it with.
- ``structure``: ``bank_rd_tag[6]`` is read by nothing. The slice takes the
  reflector's element from bits [5:3] and its buffer from the tag's parity,
  so bit 6 carries no information there.
- ``electrical``: seven ports met logic with no buffer between.
- ``slack``: hold misses of up to 14.8 ps at the ``bcast_data`` port
  registers, at every corner.

Fixes: the layout was rebuilt from one synthesis, the ports got buffers, hold
repair covered the port registers, the unread tag bit was listed as allowed
with its reason, and the specification gained the onetile figures.

Second run. Every check passed but ``record``, which needs a run with
``--record`` and the committed ``runs/signoff.csv``. The third run, on a
layout rebuilt with the flow's final clock tree stage, gave the same
verdict with more setup slack. Its figures were then recorded with
``--record`` on the placement, slack and power checks, and the row is
committed in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-1
     - signoff-slice-2
     - signoff-slice-3
   * - Setup slack (ns)
     - 0.0458
     - 0.0288
     - 0.0374
   * - Hold slack (ns)
     - -0.0148
     - 0.0105
     - 0.0108
   * - Cells after synthesis
     - 18,642
     - 18,595
     - 18,595
   * - Cell area (um^2)
     - 3,433.5
     - 3,480.2
     - 3,479.2
   * - Power at the workload (mW)
     - 3.02
     - 2.98
     - 2.97
   * - Failing checks
     - 9
     - 1 (record)
     - 1 (record)

Fourth run (signoff-slice-4, excerpt ``slice_full_4_signoff.txt``), on the
same layout with the first recorded figures committed: 26 checks passed and
``record`` failed only because 7 of the run's 14 figures were not yet in
``runs/signoff.csv`` (the first recording ran only the placement, slack and
power checks). The 7 figures that were there lay within 2%. The missing
ones were then recorded from runs of the checks that give them (bench,
size, exceptions, routing, slack and constrained), so ``runs/signoff.csv``
holds all 14. A whole run that shows SIGNOFF PASS has not been made yet.

Run signoff-slice-5
-------------------

The partition was rebuilt from a clean build folder with the flow of place-3
and went through the whole sign-off with ``--record`` (excerpt
``slice_full_5_signoff.txt``). Every check passed, and the verdict is
SIGNOFF PASS. The 14 recorded figures are the same as those of
signoff-slice-3 and signoff-slice-4 (setup +37.4 ps, hold +10.8 ps, 18,595
cells, 2.97 mW), so the rebuilt layout matches the earlier one and
``runs/signoff.csv`` did not change. The bench's runs took 44 s in all
under this run, with the top's flow and own checks running beside it; the
bench stays within its twelve runs, and the time only slows gatesim and
mutants.
