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

The slacks are those of the functional mode; shift has over 4 ns of setup
and the same hold. The partition uses no SLVT cell. The top's clock
reaches its own registers at 415 ps on average at SS with 81.4 ps of skew,
and its port registers lie within 27.2 ps of their mean, against 50 ps.
