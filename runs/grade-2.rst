Run grade-2: both levels at 1.000 ns after the plan's review
===========================================================

The sources of commit 53ab137: the ready ports at the stream's 440 ps
(design review G1), the two handshake restructures in the stream ports
(G1, G4), the SLVT stop at 20% (G8), and the partition on its frozen
outline. The layouts were built with eight threads in a build folder of
their own, and a clean clone of the same commit in CI gave byte-identical
synthesis netlists, placed top and routed partition.

Layout
------

The partition is unchanged from grade-1's second layout (its RTL did not
change). At the top the two handshake classes left the list:

.. list-table::
   :header-rows: 1

   * - Top, flow's own report at SS
     - grade-1, second layout (ready at 400 ps)
     - grade-2 (ready at 440 ps)
   * - Routed setup
     - +19.5 ps
     - +45.6 ps
   * - Routed hold
     - +12.7 ps
     - +12.7 ps
   * - Endpoints below 30 ps (path classes, functional mode)
     - 47, worst ``s_axis_tvalid`` into the skid buffer (+2.7 ps)
     - 0

Sign-off
--------

Each level was signed off at both grades on the same layout, with
``--record`` for the configurations' first rows::

    SIGNOFF PASS tqr_slice_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tqr_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tqr_engine_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tqr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Power (mW)
     - Drop
   * - signoff-slice-14
     - ``tqr_slice_1000``
     - +43.2 / +220.2 / +275.9
     - +34.3 / +23.3 / +12.0
     - 3.21
     - 0.25%
   * - signoff-slice-15
     - ``tqr_slice``
     - +154.2 / +270.2 / +325.9
     - +34.3 / +23.3 / +12.0
     - 2.89
     - 0.23%
   * - signoff-top-16
     - ``tqr_engine_1000``
     - +57.8 / +198.9 / +259.4
     - +31.1 / +19.4 / +12.4
     - 115.55
     - 1.42%
   * - signoff-top-17
     - ``tqr_engine``
     - +168.8 / +305.5 / +366.0
     - +31.1 / +19.4 / +12.4
     - 104.05
     - 1.28%

The slacks are those of the functional mode; shift has over 4 ns of setup
and the same hold. The partition uses no SLVT cell. The top's clock
reaches its own registers at 415 ps on average at SS with 81.4 ps of skew,
and its port registers lie within 27.2 ps of their mean, against 50 ps.

Hand-off and own checks
-----------------------

``make handoff`` wrote both folders with constraints and timing reports of
each grade, and ``make -k own-checks`` (own-checks-10) passed::

    scan tqr_slice final: 2 chains pass
    scan tqr_engine final: 24 chains pass
    flat timing 1000 MHz func SS: setup worst 36.1 ps, total 0.0 ps
    flat timing 1000 MHz func FF: hold worst 12.4 ps, total 0.0 ps
    flat timing 900 MHz func SS: setup worst 147.1 ps, total 0.0 ps
    flat timing 900 MHz func FF: hold worst 12.4 ps, total 0.0 ps
    check PASS   outline                            die 140.928 x 40.128 um, frozen at 140.928 x 40.128 um
    check PASS   slvt_share                         0.0% of 22520 cells, at most 20%
    check PASS   slvt_share                         4.9% of 70275 cells, at most 20%
    PASS reset of 4 cycles, 37 output beats after 1879 cycles
    seam PASS: 0 seam markers, 0 net faults, 694 s

Flat timing reads 21.7 ps less setup than the top's own run at 1.000 ns,
because it times the paths inside the partitions and the top's paths into
them together. At SS the top's own port registers lie within 27.2 ps of
their mean and the partitions' within 8.9 ps, against 50 ps.

The first ``--record`` rows of the partition's and the 1000 MHz top's
configurations were lost when the working copy of ``runs/signoff.csv`` was
reset by mistake, so those three runs were made again with ``--record``
into folders of their own, on the same layouts.

On the same layouts at commit a2abb03, ``make -k bad-bench bad-bench-busy
bad-floorplan bad-handoff bad-flat bad-clock bad-scan bad-edges`` made
every bad input fail as it must, among them the floorplan check's new
``outline`` item on a die one row taller, the hand-off checks on the
grade-named constraint files, and flat timing and the clock report at the
1000 MHz period::

    bad input, floorplan check, outline: check FAIL   outline                            die 140.928 x 40.398 um, frozen at 140.928 x 40.128 um
    bad input, flat timing: the check failed as it must: flat timing 1000 MHz func SS: FAIL, paths in build/flow/bad_inputs/flat/flat/flat_1000_func_SS.setup.rpt
    bad input, clock report: the check failed as it must: clock report tqr_slice 1000 MHz SS: FAIL, port registers over 50.0 ps from their mean in own

The seam's bad inputs and the proofs' bad inputs were not run again, since
neither check changed.
