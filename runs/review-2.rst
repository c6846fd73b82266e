Run review-2: the arrival check after release 1.4
=================================================

The scoreboard's arrival check of release 1.4 went to an independent
review after the release, with the requirements, the specification, the
interface and the change, and the task to show each fault with a failing
case. It ran twice, each time in a scratch clone with scratch testbenches
that are not kept. The first brief held two placeholders in place of the
project's style and tools paragraphs, so the second ran with the full
brief; the findings of both are used. They are items A1 and A2 of
*Yser-TQR design review*, The arrival check.

A1: counter reads in continuous assigns
---------------------------------------

The counter reads called a function that reads the running kernel's fields
and the counters, from continuous assigns. A scratch testbench of the
scoreboard alone, a 2x1 matrix with its second tile after GEQRT(0), run in
a second event-driven simulator:

.. list-table::
   :header-rows: 1

   * - Scoreboard
     - GEQRT(0)
     - TSQRT(1,0)
   * - Release 1.3
     - once, at 54
     - at 755
   * - Release 1.4
     - at 53 and again at 655
     - at 1257, about 500 cycles after its tile
   * - With ``always_comb`` reads (b9f1fa0)
     - once, at 53
     - at 754, three cycles after ``tile_valid``

The project's simulator and synthesis read the intended logic, so no bench
saw it. After the fix both levels' synthesized netlists are byte for byte
those of release 1.4, so its layouts stand for this commit.

A2: an offer lost to a dispatch in the same cycle
-------------------------------------------------

A copy of the locked bench with ``test=late``'s held tile moved to 10 to
13 cycles before GEQRT(0) completes fails on release 1.4::

    ERROR cycle 2343: UNMQR(0,1) dispatched at 1788 ahead of TSQRT(1,0), which was ready with its tiles present before cycle 1782

The tile's last beat was accepted in cycle 1781, its last word waited for
bank 7 in cycles 1783 and 1784 behind GEQRT(0)'s final writes, and
``tile_valid`` rose in 1786, GEQRT(0)'s completion cycle. The offer came
in 1788 together with the dispatch of UNMQR(0,1), which restarted the
choice and dropped the offer. Only the offset 5 cycles before the
completion fails; the locked case uses 12, 52, 92 and 132. The dispatch now
waits one cycle for an offer (8f0bbd0). ``tests/bench/late_sweep.sh``
runs the sixteen offsets from 2 to 17 in copies of the locked bench, fails
on the old scoreboard at 10 (``make bad-bench``) and passes on the new
one. The interface's bound on the dispatch after a completion now allows
one cycle more when an offer lands in that cycle.

Layout and sign-off
-------------------

The A2 fix changes the top's netlist, so the top was laid out again on the
working build (the partition's layout is byte for byte unchanged). The
repair on the routed database moved one port register
(``g_feeder[7].u_feeder.sram_wdata[177]``, +51.5 ps to about +12 ps).
The flow's routed report gives +33.4 ps setup at SS and +12.6 ps hold at
FF.

Sign-off of the new top on the working build, both grades side by side
with seven jobs each (``--record``)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tqr_slice: build/signoff/slice_1000/report.json says PASS, but changed since: rtl/tqr_scoreboard.sv
    SIGNOFF FAIL tqr_engine_1000 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tqr_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.4 (signoff-top-23, -24)
     - This layout (signoff-top-25, -26)
   * - Setup SS, 1000 / 900 MHz (ps)
     - +58.4 / +169.4
     - +24.0 / +90.6
   * - Hold FF (ps)
     - +12.6
     - +12.3
   * - Synthesized cells, own cell area (um2)
     - 49,105, 9,955.6
     - 48,813, 9,795.4
   * - Workload power at TT, 1000 / 900 MHz (mW)
     - 116.8 / 105.2
     - 115.9 / 104.4
   * - Port registers, farthest from the mean at SS (ps)
     - 26.4
     - 24.4
   * - Static drop VDD, 1000 MHz
     - 1.43%
     - 1.43%

``levels`` needs the partition's runs on the same sources, and the
partition's runs of scoreboard-1 predate the scoreboard's change, which the
partition's run counts among its inputs although the partition does not
contain the scoreboard. They were not repeated on this build. Survivors of
the top's mutant draw: 100, 105 and 106, as before.
