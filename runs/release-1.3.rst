Run release-1.3: both grades from a clean checkout
==================================================

One ``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of commit
5a281b9, beside the locked limits so that sign-off's lock check is judged,
with an empty build folder and the default jobs (eight threads for the
layout stages, six jobs for the partition's runs and twelve for the
top's). Its layouts are byte for byte those of runs grade-2 (partition) and
grade-3 (top). It built both levels from their sources, signed each off at 1000
MHz and at 900 MHz with the release bars, wrote both hand-off folders and
ran the project's own checks, in 89 minutes (5,325 s), with exit 0. Both
manifests name commit 5a281b9 with a clean tree and a PASS of each grade's
run.

Lines from the make log::

    SIGNOFF PASS tqr_slice_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tqr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff timing tqr_engine 1000 MHz func SS: setup 52.00 ps, hold 30.06 ps
    handoff timing tqr_engine 1000 MHz func FF: setup 259.28 ps, hold 12.23 ps
    handoff: build/handoff/tqr_engine/manifest.json, 59 files, commit 5a281b9
    scan tqr_engine final: 24 chains pass
    flat timing 1000 MHz func SS: setup worst 36.1 ps, total 0.0 ps
    flat timing 1000 MHz func FF: hold worst 12.2 ps, total 0.0 ps
    flat timing 900 MHz func SS: setup worst 147.1 ps, total 0.0 ps
    flat timing 900 MHz func FF: hold worst 12.2 ps, total 0.0 ps
    PASS reset of 4 cycles, 37 output beats after 1879 cycles
    check tqr_slice: all passed
    check tqr_engine: all passed
    seam PASS: 0 seam markers, 0 net faults, 642 s

The sign-off logs are excerpted in ``runs/slice_1000_16_signoff.txt``,
``runs/slice_full_17_signoff.txt``, ``runs/top_1000_18_signoff.txt`` and
``runs/top_full_19_signoff.txt``. The rows of these runs in the runs table
are signoff-slice-16, signoff-slice-17, signoff-top-18, signoff-top-19 and
own-checks-11. The top's ``record`` check compared its figures with the
rows that grade-2's layout had written, and they held within its
tolerances.

Against release 1.2
-------------------

Release 1.2's figures are those of release-1.2 (signoff-slice-12,
signoff-top-14, own-checks-9), whose top was release 1.1's layout with the
busy ECO. Slack is in ps, functional mode; shift mode has over 4 ns of
setup at every corner and the functional mode's hold. Utilization is the
floorplan check's share of the rows that the level's own cells take.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 900 MHz
     - Release 1.3 at 900 MHz
     - Release 1.3 at 1000 MHz
   * - Partition setup SS / TT / FF
     - +37.4 / +246.3 / +315.0
     - +154.2 / +270.2 / +325.9
     - +43.2 / +220.2 / +275.9
   * - Partition hold SS / TT / FF
     - +33.9 / +21.6 / +10.8
     - +34.3 / +23.3 / +12.0
     - +34.3 / +23.3 / +12.0
   * - Top setup SS / TT / FF
     - +44.5 / +214.3 / +298.2
     - +164.1 / +303.5 / +370.3
     - +53.1 / +196.9 / +263.7
   * - Top hold SS / TT / FF
     - +31.6 / +20.1 / +12.6
     - +30.1 / +19.1 / +12.2
     - +30.1 / +19.1 / +12.2
   * - Flat timing, setup SS / hold FF
     - +31.7 / +12.6
     - +147.1 / +12.2
     - +36.1 / +12.2
   * - Top workload power at TT, of it leakage
     - 103.62 mW, 1.28 mW
     - 104.75 mW, 1.25 mW
     - 116.32 mW, 1.25 mW
   * - Partition workload power at TT, of it leakage
     - 2.80 mW, 0.009 mW
     - 2.89 mW, 0.013 mW
     - 3.21 mW, 0.013 mW
   * - SLVT share, partition / top
     - 0% / 9.5%
     - 0% / 8.7%
     - the same layouts
   * - Synthesized cells, partition / top
     - 18,595 / 47,192
     - 19,104 / 47,159
     - the same
   * - Placed cells, partition / top
     - 21,933 / 87,233
     - 22,520 / 70,904
     - the same
   * - Cell area, partition / top's own
     - 3,479.2 / 10,895.9 um2
     - 3,563.6 / 9,688.1 um2
     - the same
   * - Utilization of the rows, partition / top
     - 64.5% / 33.3%
     - 66.1% / 29.6%
     - the same
   * - Static drop, partition / top
     - 0.22% / 1.28%
     - 0.23% / 1.29%
     - 0.25% / 1.43%
   * - Wire length, partition / top
     - 173,892 / 1,526,707 um
     - 172,996 / 1,475,763 um
     - the same
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Release run time
     - 51 minutes
     - 89 minutes
     - (one run for both)

What changed: the partition was laid out at 1.000 ns, so repair took more
LVT cells and synthesis 2.7% more cells, on the same outline; the top was
synthesized with release 1.2's change and the two handshake restructures
and laid out at 1.000 ns, and came out smaller than release 1.2's top,
which carried release 1.1's layout and its ECO.
