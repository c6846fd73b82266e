Run make-signoff-4: the closing run on the legal top grid
=========================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran in one piece on a fresh clone
of commit 9de1ace with an empty build folder. That commit holds the top's
grid as the grid script now draws it, the top's closure of place-4, the
outline goals of both levels, the bench of bench-4 (``test=upper`` and the
shorter cases) and the hand-off folders of handoff-1. The RTL is that of
83e81bf. The run took 100 minutes (6,026 s), longer than make-signoff-3's
70 because other jobs shared the machine (load about 20 on 15 cores), and
ended with exit status 0:

- ``tqr_slice`` (signoff-slice-9): SIGNOFF PASS, 26 checks, ``goals`` among
  them (die 5,655.2 um^2 against 5,656). Setup +37.4 ps, hold +10.8 ps and
  a drop of 0.22% on VDD, as in make-signoff-3. The layout is byte for byte
  make-signoff-3's. Power at the workload is now 2.80 mW, because the
  workload changed (bench-4).
- ``tqr_engine`` (signoff-top-10): SIGNOFF PASS, 28 checks. Setup +44.6 ps
  at SS and hold +12.6 ps at FF (+29.9 and +12.3 ps in make-signoff-3),
  static drop 1.28% on VDD and 1.19% on VSS against 2%, 103.6 mW at the
  workload. ``drc`` judged 225 of the die's 1,122 windows with no marker
  outside the 14 rules that stock blocks break too, and no grid edit was
  made after routing. ``goals``: die 105,399 um^2 against 105,400, update
  553 and loop 20 cycles.
- The bench's twelve runs took 27.8 s in the top's run and 29.9 s in the
  partition's. Mutants: 30 of 30 at the top, mutant 22 caught by
  ``test=upper``, and 18 of 20 in control logic with survivors 100 and 106.
  The partition's run caught 30 of 30 and 18 of 20 (survivors 90 and 98).
- ``--record`` wrote the figures of both runs to ``runs/signoff.csv``. The
  top's moved from make-signoff-3's with the new layout: cell area 9,498.7
  to 10,895.7 um^2 (the full-adder bar and the area price of place-4),
  synthesized cells 46,724 to 47,299, wire 1.43 to 1.53 m, power 104.6 to
  103.6 mW.
- ``make handoff`` wrote both hand-off folders. Their reports, timed from
  the folders alone, read setup +32.3 ps (partition) and +43.4 ps (top) at
  SS and hold +10.3 and +12.6 ps at FF.
- Own checks (own-checks-6): every chain of both levels flushed with 0
  mismatches (2 chains in the partition, 24 at the top), flat timing gave
  setup +31.7 ps at SS and hold +12.6 ps at FF in both modes, the port
  registers lay within 15.1 ps (partition) and 32.4 ps (top) of their
  level's mean at SS against 55.6 ps, the four-state reset passed on the
  final netlists, and the floorplan check passed every item (utilization
  64.5% and 33.3%, SLVT 0% and 9.5%).

The routed top's DEF is byte for byte the one that place-4 built in the
working build folder, so the review runs with other seeds (review-1) judged
this layout.

Lines from the make log::

    SIGNOFF PASS tqr_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tqr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=47299 ... cell_area_um2=10896 ... power_mw=103.62 period_ns=1.111 setup_slack_ns=0.044559 hold_slack_ns=0.012587
    flat timing func SS: setup worst 31.7 ps, total 0.0 ps
    flat timing func FF: hold worst 12.6 ps, total 0.0 ps
    check tqr_engine: all passed

Excerpts of both sign-off reports are in ``slice_full_9_signoff.txt`` and
``top_full_10_signoff.txt``, without the ``lock`` line, which is not
applicable in a clone outside the project's own folder. Not run in this
run: the bench's long run (``test=tall``) and the survivor proofs, which
belong to the test command.
