Run make-signoff-1: the whole sign-off from a clean checkout
============================================================

``make signoff`` ran once, in one piece, on a fresh clone of commit 4fa95ac
with an empty build folder: both levels from synthesis to GDS and their
views, the partition's sign-off run (signoff-slice-6), the top's
(signoff-top-7), and the project's own checks on the same layouts
(own-checks-3). Eight threads for the layout stages, six jobs for the
partition's run and twelve for the top's. It took 71 minutes and ended with
exit status 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Static drop
     - Power at the workload
   * - ``tqr_slice`` (signoff-slice-6)
     - SIGNOFF PASS, 26 checks
     - +37.4
     - +10.8
     - 0.23% VDD, 0.22% VSS
     - 2.97 mW
   * - ``tqr_engine`` (signoff-top-7)
     - SIGNOFF PASS, 29 checks
     - +29.9
     - +12.3
     - 1.17% VDD, 1.09% VSS
     - 104.6 mW

Every figure equals the earlier runs' (signoff-slice-5 and signoff-top-6),
and the ``record`` check found all 16 recorded figures of each level
unchanged, so the flow rebuilds the same layouts from committed files.
Excerpts: ``slice_full_6_signoff.txt`` and ``top_full_7_signoff.txt``, with
the ``lock`` check's line left out. That check was not applicable in this
checkout, which stands outside the project's folder and so has no locked
limits beside it to compare with; it passed in bench-2, run in the project's
folder.

Notes from the reports:

- ``drc`` judged 36 of the partition's 75 windows and 225 of the top's
  1,122, as it draws them. The top's took 33 minutes with twelve jobs.
- The bench's eleven runs took 29.9 s (partition's run) and 29.3 s (top's
  run), against 40 s. Earlier runs made beside other jobs measured 41 to
  46 s.
- ``mutants``: the partition's two and the top's three survivors listed in
  *Yser-TQR verification*, Known gaps. The error case of bench-2 caught the
  input unit's mutant that earlier CI runs had left.
- The ``rtl`` check rests 88 of the partition's 13,359 compare points (in
  the FMAs' first-stage product registers) and 42 of the top's 37,718 (the
  tau multiply's) on 20,000 random cycles. The ``equiv`` check and the
  project's own equivalence run have no such exception.
- The flow's final report of the top reads -46 ps of setup. Those are the
  flow-only paths from ``scan_en`` into the partitions, which neither
  sign-off mode times (record place-3).

After this run ``make signoff`` gained the hand-off step. ``make handoff``
ran on the same build: it wrote the top's LEF and one Liberty view a corner
(each in a session of its own) and copied the top's netlist and parasitics
from signoff-top-7, in 23 s. It refuses a sign-off run older than the
layout, which a touched DEF showed.
