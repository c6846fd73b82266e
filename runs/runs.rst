Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS
(hold at FF once the clock tree exists) in the functional mode. Each run has
a record beside this file. The runs up to signoff-slice-4 were made from an
earlier history of this repository whose commits were not kept, so the
commit names in their records are not found here. The design they judged is
the one committed here, except where their records name a later change.
The rows signoff-slice-6, signoff-top-7 and own-checks-3 come from one
``make signoff`` from a clean checkout, recorded as make-signoff-1, and
signoff-slice-7, signoff-top-8 and own-checks-4 from another, recorded as
make-signoff-2, and signoff-slice-8, signoff-top-9 and own-checks-5 from a
third, recorded as make-signoff-3. The rows signoff-slice-9, signoff-top-10
and own-checks-6 come from make-signoff-4, the closing run on the legal top
grid, signoff-slice-10, signoff-top-11 and own-checks-7 from release-1.0, and
signoff-slice-11, signoff-top-12 and own-checks-8 from release-1.1.
eco-busy-1 and signoff-top-13 are the ECO of release 1.2 on the dev build,
and signoff-slice-12, signoff-top-14 and own-checks-9 come from
release-1.2. signoff-slice-13 and signoff-top-15 are fold-1, the folded
sources at 900 MHz; grade-1 and grade-2 are the 1000 MHz grade's layouts,
and signoff-slice-14 and -15, signoff-top-16 and -17 and own-checks-10 are
grade-2's runs at 1000 and 900 MHz. grade-3 puts the top's pins back where
release 1.2 had them, and signoff-slice-16 and -17, signoff-top-18 and -19
and own-checks-11 come from release-1.3. scoreboard-1 is the layout with the
scoreboard's arrival check, the top's views without the port driver and
``scan_en`` timed in the shift mode; signoff-slice-18 and -19 and
signoff-top-20 to -22 are its runs on the working build. signoff-slice-20
and -21, signoff-top-23 and -24 and own-checks-12 come from release-1.4.
review-2 is the review of the arrival check after release 1.4, and
signoff-top-25 and -26 its runs of the fixed top on the working build.
signoff-slice-22 and -23, signoff-top-27 and -28 and own-checks-13 come
from release-1.5. scoreboard-2 is the arrival check started from the input
port's report of a tile's last beat, and signoff-top-29 and -30 its runs of
the new top on the working build. signoff-slice-24 and -25, signoff-top-31
and -32 and own-checks-14 come from release-1.6, and review-3 is the
review of the change after that release.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um^2)
   * - place-1
     - ``tqr_slice``
     - placement
     - +42.5
     - 0
     - -6.4 (ideal clock)
     - not routed
     - not routed
     - 2,799
   * - place-1
     - ``tqr_engine``
     - placement, global route
     - -57.5
     - -0.99
     - -6.4 (ideal clock)
     - 1,978
     - not routed
     - not recorded
   * - bench-1
     - ``tqr_engine``
     - RTL bench
     -
     -
     -
     -
     -
     -
   * - bench-2
     - both
     - RTL bench, mutants
     -
     -
     -
     -
     -
     -
   * - xprop-1
     - both
     - four-state reset, equivalence
     -
     -
     -
     -
     -
     -
   * - signoff-slice-1
     - ``tqr_slice``
     - routed, whole sign-off
     - +45.8
     - 0
     - -14.8
     - 0
     - 0
     - 3,433.5
   * - signoff-slice-2
     - ``tqr_slice``
     - routed, whole sign-off
     - +28.8
     - 0
     - +10.5
     - 0
     - 0
     - 3,480.2
   * - signoff-top-1
     - ``tqr_engine``
     - routed, sign-off stopped at 1,750 s
     - -44.8
     - -0.40
     - passed
     - 0
     - not reached
     - not recorded
   * - own-checks-1
     - both
     - scan flush of all 24 chains, flat timing, clock report
     - -48.9 (flat)
     - -0.46 (flat)
     - +11.2 (flat, FF)
     -
     -
     -
   * - signoff-slice-3
     - ``tqr_slice``
     - routed, whole sign-off
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-2
     - ``tqr_engine``
     - routed, sign-off without drc, mutants, levels, goals, record
     - -42.0
     - -0.22
     - +12.3
     - 25 at global route, 0 after detailed route
     - 0 router markers; drc not reported
     - not recorded
   * - place-2
     - ``tqr_engine``
     - placement and global route in CI's flow, clean build
     - -102.9
     - -1.32
     - +21.8 (ideal clock)
     - 7
     - not routed
     - not recorded
   * - signoff-slice-4
     - ``tqr_slice``
     - routed, whole sign-off, only record failing
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - place-3
     - ``tqr_engine``
     - placement and global route, synthesis with margins
     - -7.3
     - -0.016
     - +19.9 (ideal clock)
     - 5
     - not routed
     - 77,783 (with macros and partitions)
   * - signoff-slice-5
     - ``tqr_slice``
     - routed, whole sign-off, SIGNOFF PASS
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - own-checks-2
     - both
     - scan flush of all 26 chains, flat timing, clock report
     - +12.9 (flat)
     - 0 (flat)
     - +8.1 (flat, FF)
     -
     -
     -
   * - signoff-top-3, -4
     - ``tqr_engine``
     - routed, whole sign-off, stopped (stale pending row; drc too slow at four jobs)
     - +29.9
     - 0
     - +12.3
     - 0 after detailed route
     - not reported
     - 9,498.7 (own cells)
   * - signoff-top-5
     - ``tqr_engine``
     - routed, whole sign-off, only drc failing
     - +29.9
     - 0
     - +12.3
     - 0 after detailed route
     - 2,777 V6 spacing markers in 225 of 1,122 windows
     - 9,498.7 (own cells)
   * - signoff-top-6
     - ``tqr_engine``
     - routed, grid cuts spread by ECO, whole sign-off, SIGNOFF PASS
     - +29.9
     - 0
     - +12.3
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 9,498.7 (own cells)
   * - signoff-slice-6
     - ``tqr_slice``
     - make-signoff-1 from a clean checkout, SIGNOFF PASS
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-7
     - ``tqr_engine``
     - make-signoff-1 from a clean checkout, SIGNOFF PASS
     - +29.9
     - 0
     - +12.3
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 9,498.7 (own cells)
   * - own-checks-3
     - both
     - make-signoff-1: scan flush, flat timing, clock report, four-state reset, floorplan check; bad inputs
     - +26.2 (flat)
     - 0 (flat)
     - +8.2 (flat, FF)
     -
     -
     -
   * - signoff-slice-7
     - ``tqr_slice``
     - make-signoff-2 from a clean checkout, SIGNOFF PASS
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-8
     - ``tqr_engine``
     - make-signoff-2 from a clean checkout, SIGNOFF PASS, hand-off views
     - +29.9
     - 0
     - +12.3
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 9,498.7 (own cells)
   * - own-checks-4
     - both
     - make-signoff-2: scan flush, flat timing, clock report, four-state reset, floorplan check
     - +26.2 (flat)
     - 0 (flat)
     - +8.2 (flat, FF)
     -
     -
     -
   * - bench-3
     - ``tqr_engine``
     - RTL bench: exact panel latencies, trace queue, ``test=tall`` against mutant 22
     -
     -
     -
     -
     -
     -
   * - signoff-slice-8
     - ``tqr_slice``
     - make-signoff-3 from a clean checkout, SIGNOFF PASS
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-9
     - ``tqr_engine``
     - make-signoff-3 from a clean checkout, SIGNOFF PASS, hand-off views
     - +29.9
     - 0
     - +12.3
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 9,498.7 (own cells)
   * - own-checks-5
     - both
     - make-signoff-3: scan flush, flat timing, clock report, four-state reset, floorplan check
     - +26.2 (flat)
     - 0 (flat)
     - +8.2 (flat, FF)
     -
     -
     -
   * - bench-4
     - both
     - RTL bench: ``test=upper`` against mutant 22, shorter cases, S2 set up in ``test=reverse``
     -
     -
     -
     -
     -
     -
   * - handoff-1
     - both
     - hand-off folders from make-signoff-3's build, timed from the folders alone
     - +32.3 (slice), +26.2 (top), hand-off reports
     - 0
     - +10.3 (slice), +12.3 (top)
     -
     -
     -
   * - place-4
     - ``tqr_engine``
     - grid cuts drawn by the grid script, full-adder cell barred, routed to GDS
     - +64.7 placed, +34.8 routed (flow report)
     - 0
     - +13.0 (flow report, FF)
     - 7 at placement, 0 after detailed route
     - 0 router violations
     - not recorded
   * - signoff-slice-9
     - ``tqr_slice``
     - make-signoff-4 from a clean checkout, SIGNOFF PASS, goals judged
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-10
     - ``tqr_engine``
     - make-signoff-4 from a clean checkout, SIGNOFF PASS, hand-off folders
     - +44.6
     - 0
     - +12.6
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 10,895.7 (own cells)
   * - own-checks-6
     - both
     - make-signoff-4: scan flush, flat timing, clock report, four-state reset, floorplan check
     - +31.7 (flat)
     - 0 (flat)
     - +12.6 (flat, FF)
     -
     -
     -
   * - bench-5
     - both
     - RTL bench: dispatch priority, a full trace queue in ``test=upper``, FMA sticky ties in ``test=edge``
     -
     -
     -
     -
     -
     -
   * - bench-6
     - both
     - RTL bench: FMA sticky ties in slices 2 and 4 and a tau of 2 in ``test=edge``
     -
     -
     -
     -
     -
     -
   * - review-1
     - both
     - sign-off's drc and mutants drawn again (seed 2 at both levels, seed 3 at the top) on make-signoff-4's layouts
     -
     -
     -
     -
     - 0 judged markers in 36 and 2 x 225 more windows
     -
   * - signoff-slice-10
     - ``tqr_slice``
     - release-1.0 from a clean checkout, SIGNOFF PASS with the release bars
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-11
     - ``tqr_engine``
     - release-1.0 from a clean checkout, SIGNOFF PASS with the release bars, hand-off folders
     - +44.6
     - 0
     - +12.6
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 10,895.7 (own cells)
   * - own-checks-7
     - both
     - release-1.0: scan flush, flat timing, clock report, four-state reset, floorplan check
     - +31.7 (flat)
     - 0 (flat)
     - +12.6 (flat, FF)
     -
     -
     -
   * - seam-1
     - ``tqr_engine``
     - edges listed, M9 straps cut back to the south edge, seam to the next engine in MX checked against the engine alone
     - +34.8 (flow report)
     - 0 (flow report)
     - +13.0 (flow report)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - signoff-slice-11
     - ``tqr_slice``
     - release-1.1 from a clean checkout, SIGNOFF PASS with the release bars, ``lock`` judged
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-12
     - ``tqr_engine``
     - release-1.1 from a clean checkout, SIGNOFF PASS with the release bars, ``lock`` judged, hand-off folders
     - +44.6
     - 0
     - +12.6
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 10,895.7 (own cells)
   * - own-checks-8
     - both
     - release-1.1: scan flush, flat timing, clock report, four-state reset, floorplan, edge and seam checks
     - +31.7 (flat)
     - 0 (flat)
     - +12.6 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - eco-busy-1
     - ``tqr_engine``
     - ECO on release 1.1's routed top: 5 gates in, 4 out, 24 nets rerouted, 0 cells moved; equal to the patched RTL
     - +34.7 (flow's timer)
     - 0
     - +13.0 (flow's timer)
     - 0 after incremental route
     - 0 router markers
     - 10,895.9 (own cells)
   * - signoff-top-13
     - ``tqr_engine``
     - the ECO'd top, whole run with ``--record``, SIGNOFF PASS, ``frozen`` and the ECO's goals
     - +44.5
     - 0
     - +12.6
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 10,895.9 (own cells)
   * - signoff-slice-12
     - ``tqr_slice``
     - release-1.2 from a clean checkout, SIGNOFF PASS with the release bars, ``lock`` judged
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-14
     - ``tqr_engine``
     - release-1.2 from a clean checkout: the ECO'd top, SIGNOFF PASS with the release bars, ``lock``, ``frozen`` and the ECO's goals judged, hand-off folders
     - +44.5
     - 0
     - +12.6
     - 0 after detailed route
     - 0 judged markers in 225 of 1,122 windows
     - 10,895.9 (own cells)
   * - own-checks-9
     - both
     - release-1.2 on the ECO'd top: scan flush, flat timing, clock report, four-state reset, floorplan, edge and seam checks, equivalence with the patched RTL
     - +31.7 (flat)
     - 0 (flat)
     - +12.6 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - signoff-slice-13
     - ``tqr_slice``
     - fold-1, 900 MHz: release 1.2's partition with the folded bench, SIGNOFF PASS
     - +37.4
     - 0
     - +10.8
     - 0
     - 0
     - 3,479.2
   * - signoff-top-15
     - ``tqr_engine``
     - fold-1, 900 MHz: the folded top laid out anew; timing, routing, DRC, LVS, power and drop pass; exceptions and levels failed on sources edited during the run, record on the new layout
     - +66.8
     - 0
     - +10.5
     - 0 after detailed route
     - 0 judged markers
     - 9,876.2 (own cells)
   * - grade-1
     - both
     - 1000 MHz, flow unchanged: routed; partition sign-off failed on its grown outline (5,751.9 um2)
     - +32.1 (partition, sign-off), +4.6 (top, flow)
     - 0
     - +12.0 (partition)
     - 0
     - 0 (partition)
     - 3,578.0 (partition)
   * - signoff-slice-14
     - ``tqr_slice``
     - grade-2, 1000 MHz: SIGNOFF PASS (``tqr_slice_1000``)
     - +43.2
     - 0
     - +12.0
     - 0
     - 0
     - 3,563.6
   * - signoff-slice-15
     - ``tqr_slice``
     - grade-2, 900 MHz on the same layout: SIGNOFF PASS (``tqr_slice``)
     - +154.2
     - 0
     - +12.0
     - 0
     - 0
     - 3,563.6
   * - signoff-top-16
     - ``tqr_engine``
     - grade-2, 1000 MHz: SIGNOFF PASS (``tqr_engine_1000``)
     - +57.8
     - 0
     - +12.4
     - 0 after detailed route
     - 0
     - 9,651.5 (own cells)
   * - signoff-top-17
     - ``tqr_engine``
     - grade-2, 900 MHz on the same layout: SIGNOFF PASS (``tqr_engine``)
     - +168.8
     - 0
     - +12.4
     - 0 after detailed route
     - 0
     - 9,651.5 (own cells)
   * - own-checks-10
     - both
     - grade-2: scan flush, flat timing and clock report at both periods, four-state reset, floorplan, edge and seam checks, hand-off folders of both grades
     - +36.1 (flat, 1000 MHz)
     - 0 (flat)
     - +12.4 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - grade-3
     - ``tqr_engine``
     - 1000 MHz, top pins from release 1.2's table: routed, flow's report (sign-off in release-1.3)
     - +42.0
     - 0
     - +12.5
     - 55 cells over the adjusted capacity at global route
     - 0 router violations after detailed route
     - 78,863 (design, flow's report)
   * - signoff-slice-16
     - ``tqr_slice``
     - release-1.3 from a clean checkout, 1000 MHz: SIGNOFF PASS with the release bars, ``lock`` judged
     - +43.2
     - 0
     - +12.0
     - 0
     - 0
     - 3,563.6
   * - signoff-slice-17
     - ``tqr_slice``
     - release-1.3, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +154.2
     - 0
     - +12.0
     - 0
     - 0
     - 3,563.6
   * - signoff-top-18
     - ``tqr_engine``
     - release-1.3, 1000 MHz: SIGNOFF PASS with the release bars, ``lock``, ``levels`` and ``record`` judged, hand-off folders
     - +53.1
     - 0
     - +12.2
     - 0 after detailed route
     - 0
     - 9,688.1 (own cells)
   * - signoff-top-19
     - ``tqr_engine``
     - release-1.3, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +164.1
     - 0
     - +12.2
     - 0 after detailed route
     - 0
     - 9,688.1 (own cells)
   * - own-checks-11
     - both
     - release-1.3: scan flush, flat timing and clock report at both periods, four-state reset, floorplan, edge and seam checks
     - +36.1 (flat, 1000 MHz)
     - 0 (flat)
     - +12.2 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - signoff-slice-18
     - ``tqr_slice``
     - scoreboard-1, 1000 MHz: SIGNOFF PASS, layout unchanged, ``scan_en`` timed in the shift mode
     - +43.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-slice-19
     - ``tqr_slice``
     - scoreboard-1, 900 MHz: SIGNOFF PASS
     - +154.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-top-20
     - ``tqr_engine``
     - scoreboard-1, 1000 MHz: SIGNOFF FAIL on ``clocks``, a scan chain's tail 51.9 ps from the port registers' mean (50 ps)
     - +59.6
     - 0
     - +12.6
     - 0 after detailed route
     - 0
     - 9,955.6 (own cells)
   * - signoff-top-21
     - ``tqr_engine``
     - scoreboard-1, 1000 MHz after the port register clock repair: SIGNOFF PASS
     - +58.4
     - 0
     - +12.6
     - 0 after detailed route
     - 0
     - 9,955.6 (own cells)
   * - signoff-top-22
     - ``tqr_engine``
     - scoreboard-1, 900 MHz: SIGNOFF PASS
     - +169.4
     - 0
     - +12.6
     - 0 after detailed route
     - 0
     - 9,955.6 (own cells)
   * - signoff-slice-20
     - ``tqr_slice``
     - release-1.4, 1000 MHz: SIGNOFF PASS with the release bars, hand-off folder
     - +43.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-slice-21
     - ``tqr_slice``
     - release-1.4, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +154.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-top-23
     - ``tqr_engine``
     - release-1.4, 1000 MHz: SIGNOFF PASS with the release bars, ``lock``, ``levels`` and ``record`` judged, hand-off folders
     - +58.4
     - 0
     - +12.6
     - 0 after detailed route
     - 0
     - 9,955.6 (own cells)
   * - signoff-top-24
     - ``tqr_engine``
     - release-1.4, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +169.4
     - 0
     - +12.6
     - 0 after detailed route
     - 0
     - 9,955.6 (own cells)
   * - own-checks-12
     - both
     - release-1.4: scan flush, flat timing and clock report at both periods, four-state reset, floorplan, edge and seam checks
     - +36.1 (flat, 1000 MHz)
     - 0 (flat)
     - +12.6 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - signoff-top-25
     - ``tqr_engine``
     - review-2, 1000 MHz, dispatch held for an offer: SIGNOFF FAIL on ``levels`` alone (the partition's runs predate the scoreboard's change)
     - +24.0
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,795.4 (own cells)
   * - signoff-top-26
     - ``tqr_engine``
     - review-2, 900 MHz: SIGNOFF FAIL on ``levels`` alone
     - +90.6
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,795.4 (own cells)
   * - signoff-slice-22
     - ``tqr_slice``
     - release-1.5, 1000 MHz: SIGNOFF PASS with the release bars, hand-off folder
     - +43.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-slice-23
     - ``tqr_slice``
     - release-1.5, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +154.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-top-27
     - ``tqr_engine``
     - release-1.5, 1000 MHz: SIGNOFF PASS with the release bars, ``lock``, ``levels`` and ``record`` judged, hand-off folders
     - +24.0
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,795.4 (own cells)
   * - signoff-top-28
     - ``tqr_engine``
     - release-1.5, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +90.6
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,795.4 (own cells)
   * - own-checks-13
     - both
     - release-1.5: scan flush, flat timing and clock report at both periods, four-state reset, floorplan, edge and seam checks
     - +25.4 (flat, 1000 MHz)
     - 0 (flat)
     - +12.3 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
   * - signoff-top-29
     - ``tqr_engine``
     - scoreboard-2, 1000 MHz, arrival check from the last beat's report: SIGNOFF FAIL on ``levels`` alone (the partition's runs predate the RTL change); ``--record``
     - +83.2
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,880.0 (own cells)
   * - signoff-top-30
     - ``tqr_engine``
     - scoreboard-2, 900 MHz on the same layout: SIGNOFF FAIL on ``levels`` alone; ``--record``
     - +194.2
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,880.0 (own cells)
   * - signoff-slice-24
     - ``tqr_slice``
     - release-1.6, 1000 MHz: SIGNOFF PASS with the release bars, hand-off folder
     - +43.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-slice-25
     - ``tqr_slice``
     - release-1.6, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +154.2
     - 0
     - +12.0
     - 0 after detailed route
     - 0
     - 3,563.6
   * - signoff-top-31
     - ``tqr_engine``
     - release-1.6, 1000 MHz: SIGNOFF PASS with the release bars, ``lock``, ``levels`` and ``record`` judged, hand-off folders
     - +83.2
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,880.0 (own cells)
   * - signoff-top-32
     - ``tqr_engine``
     - release-1.6, 900 MHz on the same layout: SIGNOFF PASS with the release bars
     - +194.2
     - 0
     - +12.3
     - 0 after detailed route
     - 0
     - 9,880.0 (own cells)
   * - own-checks-14
     - both
     - release-1.6: scan flush, flat timing and clock report at both periods, four-state reset, floorplan, edge and seam checks
     - +36.1 (flat, 1000 MHz)
     - 0 (flat)
     - +12.3 (flat, FF)
     -
     - 0 seam markers in 66 windows along the seam
     -
