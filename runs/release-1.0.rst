Run release-1.0: release 1.0 from a clean checkout
==================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in one piece on a fresh clone
of commit fad6628 with an empty build folder. Sign-off applied its release
bars to both levels, so an open item would have failed the run, and
``signoff/pending`` is empty. The run took 87 minutes (5,192 s) beside other
jobs and ended with exit status 0:

- ``tqr_slice`` (signoff-slice-10): SIGNOFF PASS with the release bars, 27
  checks. ``record`` compared its figures with ``runs/signoff.csv`` (recorded
  by make-signoff-4) and passed. Setup +37.4 ps, hold +10.8 ps, drop 0.22%,
  2.80 mW at the workload, mutants 30 of 30 and 18 of 20.
- ``tqr_engine`` (signoff-top-11): SIGNOFF PASS with the release bars, 29
  checks, ``record`` and ``goals`` among them. Setup +44.6 ps at SS, hold
  +12.6 ps at FF, drop 1.28% on VDD and 1.19% on VSS, 103.6 mW, mutants 30
  of 30 and 18 of 20 (survivors 100 and 106), no judged DRC marker in 225
  windows, die 105,398.6 um^2 against the 105,400 goal.
- The bench's twelve runs took 30.0 s in the top's run and 32.2 s in the
  partition's, against 40 s, with update 553 and loop 20 cycles.
- ``make handoff`` wrote both hand-off folders from these runs. Their
  manifests name commit fad6628 with a clean tree, and their reports, timed
  from the folders alone, read setup +43.4 ps (top) and +32.3 ps
  (partition) at SS and hold +12.6 and +10.3 ps at FF.
- Own checks (own-checks-7): every chain of both levels flushed with 0
  mismatches (2 and 24 chains), flat timing gave setup +31.7 ps at SS and
  hold +12.6 ps at FF in both modes, the port registers lay within 15.1 ps
  and 32.4 ps of their level's mean at SS against 55.6 ps, the four-state
  reset passed on the final netlists, and the floorplan check passed every
  item.

The routed DEFs and the GDS files of both levels are byte for byte those of
make-signoff-4, so the review draws of review-1 judged the released layout
too.

Lines from the make log::

    SIGNOFF PASS tqr_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    handoff timing tqr_engine func SS: setup 43.42 ps, hold 31.58 ps
    flat timing func SS: setup worst 31.7 ps, total 0.0 ps
    flat timing func FF: hold worst 12.6 ps, total 0.0 ps
    scan tqr_engine final: 24 chains pass
    check tqr_engine: all passed

Excerpts of both reports are in ``slice_full_10_signoff.txt`` and
``top_full_11_signoff.txt``, without the ``lock`` line, which is not
applicable in a clone outside the project's own folder. Not run in this
run: ``test=tall``, the survivor proofs and the review draws, which the
test command and review-1 cover. Commits after fad6628 add a matrix to
``test=edge`` (bench-6) and change documents and records; the design, its
constraints and its flow are those of the release.
