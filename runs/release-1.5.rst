Run release-1.5: the review's fixes from a clean checkout
=========================================================

One ``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of commit
4c2aa24, beside the locked limits so that sign-off's lock check is judged,
with an empty build folder and the default jobs. Its layouts are byte for
byte those of the working build of record review-2 (top) and of release
1.4 (partition). It ran in 87 minutes (5,212 s) with exit 0, and CI ran
on a clean clone of the same commit beside it and passed in 753 s. Both
manifests name commit 4c2aa24 with a clean tree and a PASS of each grade's
run. Against release 1.4 the top's flat timing at SS fell from +36.1 to
+25.4 ps at 1000 MHz and from +147.1 to +92.0 ps at 900 MHz, its SLVT share
is 10.8%, and its own clock skew at SS is 67.8 ps (79.6 ps in release
1.4).

Lines from the make log::

    SIGNOFF PASS tqr_slice_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tqr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff: build/handoff/tqr_slice/manifest.json, 59 files, commit 4c2aa24
    handoff timing tqr_engine 1000 MHz func SS: setup 23.79 ps, hold 30.27 ps
    handoff: build/handoff/tqr_engine/manifest.json, 59 files, commit 4c2aa24
    scan tqr_engine final: 24 chains pass
    flat timing 1000 MHz func SS: setup worst 25.4 ps, total 0.0 ps
    flat timing 1000 MHz func FF: hold worst 12.3 ps, total 0.0 ps
    flat timing 900 MHz func SS: setup worst 92.0 ps, total 0.0 ps
    flat timing 900 MHz func FF: hold worst 12.3 ps, total 0.0 ps
    PASS reset of 4 cycles, 37 output beats after 1879 cycles
    check tqr_slice: all passed
    check tqr_engine: all passed
    seam PASS: 0 seam markers, 0 net faults, 654 s
    make exit 0

The sign-off logs are excerpted in ``runs/slice_1000_22_signoff.txt``,
``runs/slice_full_23_signoff.txt``, ``runs/top_1000_27_signoff.txt`` and
``runs/top_full_28_signoff.txt``. The ``record`` check of each run compared
its figures with the rows that the runs of scoreboard-1 (partition) and
review-2 (top) had written.
