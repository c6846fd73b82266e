Run release-1.4: dispatch on arrival, both grades from a clean checkout
=======================================================================

One ``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of commit
ec66015, beside the locked limits so that sign-off's lock check is judged,
with an empty build folder and the default jobs (eight threads for the
layout stages, six jobs for the partition's runs and twelve for the top's).
It built both levels from their sources, signed each off at 1000 MHz and at
900 MHz with the release bars, wrote both hand-off folders and ran the
project's own checks, in 95 minutes (5,701 s), with exit 0. Both layouts'
GDS files are byte for byte those of the working build of record
scoreboard-1. Both manifests name commit ec66015 with a clean tree and a
PASS of each grade's run.

Lines from the make log::

    SIGNOFF PASS tqr_slice_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tqr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff timing tqr_engine 1000 MHz func SS: setup 59.67 ps, hold 31.43 ps
    handoff timing tqr_engine 1000 MHz shift FF: setup 5479.15 ps, hold 12.58 ps
    handoff: build/handoff/tqr_engine/manifest.json, 59 files, commit ec66015
    scan tqr_engine final: 24 chains pass
    flat timing 1000 MHz func SS: setup worst 36.1 ps, total 0.0 ps
    flat timing 1000 MHz func FF: hold worst 12.6 ps, total 0.0 ps
    flat timing 900 MHz func SS: setup worst 147.1 ps, total 0.0 ps
    flat timing 900 MHz func FF: hold worst 12.6 ps, total 0.0 ps
    PASS reset of 4 cycles, 37 output beats after 1879 cycles
    check tqr_slice: all passed
    check tqr_engine: all passed
    seam PASS: 0 seam markers, 0 net faults, 670 s

The sign-off logs are excerpted in ``runs/slice_1000_20_signoff.txt``,
``runs/slice_full_21_signoff.txt``, ``runs/top_1000_23_signoff.txt`` and
``runs/top_full_24_signoff.txt``. The rows of these runs in the runs table
are signoff-slice-20, signoff-slice-21, signoff-top-23, signoff-top-24 and
own-checks-12. The ``record`` check of every run compared its figures with
the rows that the runs of scoreboard-1 had written, and passed.

Against release 1.3
-------------------

Release 1.3's figures are those of release-1.3. Slack is sign-off's, in ps,
in the functional mode. The shift mode now times ``scan_en`` as well; its
worst setup is over 4 ns at every corner, and its hold is the functional
mode's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 1000 MHz
     - Release 1.4 at 1000 MHz
     - Release 1.4 at 900 MHz
   * - Partition setup SS / hold FF
     - +43.2 / +12.0
     - +43.2 / +12.0
     - +154.2 / +12.0
   * - Top setup SS / hold FF
     - +53.1 / +12.2
     - +58.4 / +12.6
     - +169.4 / +12.6
   * - Flat timing, setup SS / hold FF
     - +36.1 / +12.2
     - +36.1 / +12.6
     - +147.1 / +12.6
   * - Top workload power at TT, leakage
     - 116.3 mW, 1.25 mW
     - 116.8 mW, 1.28 mW
     - 105.2 mW, 1.28 mW
   * - Top static drop
     - 1.43%
     - 1.43%
     - 1.29%
   * - Top port registers, farthest from their mean at SS
     - 28.6 ps
     - 26.4 ps
     - 26.4 ps
   * - Top's own clock skew at SS (clock report)
     - 68.6 ps
     - 79.6 ps
     - the same layout
   * - SLVT share, top's placed cells
     - 8.7%
     - 10.7%
     - the same layout
   * - Top synthesized cells
     - 47,159
     - 49,105
     - the same
   * - Scan chains 16 to 23 (flops)
     - 1,359
     - 1,364 or 1,365
     - the same

The top's Liberty views no longer count the ``BUFx4`` port driver: their
clock tree paths at SS run 226.0 to 473.6 ps against 295.0 to 505.4 ps
before, and 159.8 to 298.1 ps at FF against 189.9 to 312.0 ps. The
difference holds both the driver and the new layout's tree; the two were
not separated.

Not run here: the bad inputs of the own checks, which are unchanged except
``make bad-bench`` (run in scoreboard-1), and CI, which ran separately on a
clean clone of the same commit.
