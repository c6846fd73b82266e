Run scoreboard-1: dispatch on arrival, the top's timing views and scan-enable timing
====================================================================================

Three faults of release 1.3 changed the RTL and the constraints of both
levels, so the top was laid out anew at 1.000 ns and both levels were signed
off again at both grades on the working checkout (build folder of this
run). The release run that followed is release-1.4.

Dispatch on arrival
-------------------

The bench copied from the lock checks, in every run with trace on, that a
kernel whose latest tile arrives with the engine idle and the trace queue
empty is dispatched exactly 6 cycles after that tile's last beat, and that
no update kernel goes ahead of a panel kernel whose tiles were present more
than 6 cycles before the dispatch. Its new ``test=late`` sends tile (1,0)
of four 2x24 matrices shortly before GEQRT(0) completes. On release 1.3's
RTL eight of fourteen runs failed (commit b9dbdd1 adds the case):

.. list-table::
   :header-rows: 1

   * - Run
     - Failures
     - First one
   * - ``workload``
     - 3
     - GEQRT(0) dispatched at 46, 8 cycles after the last beat of its latest tile with the engine idle, specified 6
   * - ``dense``
     - 1
     - GEQRT(0) dispatched at 51, 13 cycles after ...
   * - ``reverse``
     - 2
     - GEQRT(0) at 200, 10 cycles after; TSMQR(1,0,1) at 6130, 9 cycles after
   * - ``upper``, ``tall``
     - 1 each
     - GEQRT(0) 34 and 32 cycles after
   * - ``errors +busy``, ``reset_kernel``
     - 2 each
     - GEQRT(0) 7 and 8 cycles after
   * - ``late``
     - 5
     - GEQRT(0) 16 cycles after; UNMQR(0,1) dispatched at 1798 ahead of TSQRT(1,0), which was ready with its tiles present before cycle 1792

The scoreboard saw a tile only when its scan, one to four cycles a tile
in index order, next reached it, and offered a choice only after a full
pass since the last dispatch. The fix adds an arrival check: in the cycle
after ``tile_valid`` it splits the tile index into row and column, reads
the corner tile's, the row's column-0 tile's and the column's row-0 tile's
counters as they will be after the running kernel, and in the next cycle
offers the tile's first kernel to the choice, while the scan holds for that
cycle. After a configuration the scan counts as complete, since no tile is
present. With all fourteen runs passing, the scoreboard's unit bench
failed on seed 2 (TSMQR(1,0,3) dispatched ahead of TSMQR(1,0,2)): the scan
kept the first kernel it found of equal rank, which is no longer the lowest
tile once arrivals join out of scan order. Ties now go to the lower tile
index. After that every bench run, eight seeds of the scoreboard's unit
bench, the other unit benches and ``make bad-bench`` passed, and a copy of
the RTL with the arrival check's offer tied low fails ``test=dense`` (the
6-cycle dispatch) and ``test=late`` (the panel rule) as the old RTL did.

Sign-off takes twelve bench runs at most, and ``test=late`` made thirteen
(``fail bench/runs: 13 runs (at most 12)``). ``test=onetile`` moved to
``make test-long``; ``test=reset_power`` sends its matrix on the netlists.
The twelve runs take 40 s together, 21 s of them ``test=late``.

Constraints
-----------

- The top's constraints set the ``BUFx4`` driver on every input also while a
  timing view is written. It is now left out then, as in the partition's.
- Both levels held ``scan_en`` by case analysis in the shift mode as in
  ``func``, so no sign-off mode timed it. The shift mode now leaves it free.
  In the partition's shift mode at 1000 MHz its paths to 8,868 endpoints
  have +4.55 ns of setup at SS and +24.3 ps of hold at FF
  (signoff-slice-18).

Layout
------

The partition's layout came out byte for byte as before (its flow mode is
unchanged). The top's first layout routed at +69.3 ps setup and +12.0 ps
hold (flow report, SS and FF). Both partition runs passed (signoff-slice-18
and -19); the top's 1000 MHz run (signoff-top-20) failed one item::

    FAIL  clocks       9 of 10 items passed, 694 s
            fail port_skew/func/SS/clk: 0.051901 ns (at most 0.05), g_feeder[4].u_feeder.sram_wdata[119]$_DFFE_PP_/CLK at 0.4747, mean 0.4228; 1 of 800 port registers over

The flop is the tail of scan chain 22 and so a port register. Its leaf
buffer lies late in a tree whose other port registers sit near the mean;
the tree builder bounds skew within each tree, not across the port
registers. The repair stage on the routed database now measures the 800
port registers on the extracted wiring and moves a register more than
30 ps from their mean to a leaf buffer of its own tree within 30 um whose
arrival lies within 15 ps of the mean (commit c19ff83). The first version
also moved two clock gates of the partition, whose enables are endpoints
too, and so changed the partition; clock gates are now left out, and the
partition's repaired database is byte for byte the first one's. On the top
it moved the chain tail from +47.7 ps to about +4 ps; fourteen output
registers of ``m_axis_tdata`` at -30 to -33 ps had no such leaf within
30 um and stay.

Result
------

After the repair the top routed at +58.4 ps setup and +12.6 ps hold in
sign-off (signoff-top-21 at 1000 MHz, signoff-top-22 at 900 MHz). Lines of
the four passing runs (``--record``)::

    SIGNOFF PASS tqr_slice_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tqr_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tqr_engine_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tqr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    port_skew/func/SS/clk 0.026449 ns (at most 0.05), u_stream_out.m_axis_tdata[100]$_DFFE_PP_/CLK at 0.3964, mean 0.4228; 0 of 800 port registers over

.. list-table::
   :header-rows: 1

   * - Top, 1000 MHz
     - Release 1.3 (signoff-top-18)
     - This run (signoff-top-21)
   * - Setup SS / hold FF (ps)
     - +53.1 / +12.2
     - +58.4 / +12.6
   * - Synthesized cells
     - 47,159
     - 49,105
   * - Own cell area (um2)
     - 9,688.1
     - 9,955.6
   * - Workload power at TT (mW)
     - 116.3
     - 116.8
   * - Static drop VDD / VSS (%)
     - 1.43 / 1.29
     - 1.43 / 1.33
   * - Port registers, farthest from the mean at SS (ps)
     - 28.6
     - 26.4
   * - Timed endpoints (shift mode included)
     - 53,676 (the row that grade-2 recorded)
     - 64,811

The arrival check and its row split cost 1,946 synthesized cells and
267 um2. In the shift mode ``scan_en`` reaches 21,902 endpoints of the top
with +5.10 ns of setup at SS and +65.2 ps of hold at FF, and the partition's
8,868 with +4.55 ns and +24.3 ps. The partition's figures equal release
1.3's (+43.2/+12.0 ps at 1000 MHz, +154.2/+12.0 ps at 900 MHz); its exception
count fell from 2 to 1, since the shift mode's case analysis is gone, and
its timed endpoints rose from 18,170 to 22,604 as the shift mode now times
the functional paths too. At 900 MHz the top has +169.4 ps setup and 105.2
mW.

The mutant draw at the top leaves one new survivor, 106: the arrival
check's test that the matrix is active, stuck at 1. No input of the engine
reaches it (*Yser-TQR verification*, Known gaps). Survivors 100 and 105
are the same as before.

What was not run
----------------

The hand-off folders and the own checks of this build were left to
release-1.4, which builds the same layouts from a clean checkout.
