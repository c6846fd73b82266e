Run scoreboard-2: a panel tile whose last word waits for its bank
==================================================================

Release 1.5's arrival check started from ``tile_valid``, which the input
port raises in the cycle after the tile's last word is written to its bank.
In state 2 that word waits in the write register while the running kernel
uses the bank, so the arriving kernel's offer could come after the dispatch
that follows the completion, and an update kernel went ahead of a panel
kernel whose tile had been present for more than 6 cycles. The RTL of the
top changed, so the top was laid out anew at 1.000 ns and signed off at
both grades on the working checkout (build folder of this run), before the
release run release-1.6.

Failures on release 1.5
-----------------------

The bench copied from the lock holds, in ``test=late``, tile (2,0) of each
matrix with three rows or more 8 to 15 cycles before TSQRT(1,0) completes;
case ``late`` gained eight 3x2 matrices with trace on (commit 0da6cd7), and
the other cases came out of the generator unchanged. On the RTL of commit
4c2aa24 (release 1.5)::

    ERROR cycle 204251: UNMQR(0,1) dispatched at 203696 ahead of TSQRT(2,0), which was ready with its tiles present before cycle 203690
    BENCH FAIL: 1 failures in test late

The new chain bench (``tests/bench/run_chain.sh``, 3x4 matrices whose tile
(2,0) is sent to land 2 to 17 cycles before TSMQR(1,0,2) completes, tile
(1,1) held back; the port's back-pressure makes it land 4 to 11 cycles
before the completion, or up to 17 after it) failed on the same RTL once with trace on and once with
trace off::

    ERROR cycle 175447: TSMQR(1,0,3) dispatched at 175447 ahead of TSQRT(2,0), which was ready with its tiles present since cycle 175447
    ERROR cycle 194101: TSMQR(1,0,3) dispatched at 194101 ahead of TSQRT(2,0), which was ready with its tiles present since cycle 194101

The first is the landing 5 cycles before the completion; the second, with
trace off, the landing 6 cycles before.

Fix
---

The input port reports a tile's last beat in the next cycle
(``tile_landing``: the body's 32nd beat, carrying ``tlast``, after a header
that passed its checks), and the scoreboard, with its parameter
``LANDING`` set in the engine, starts the arrival check there. The offer
joins the choice 4 cycles after the report, as the old one did from an
idle engine, or 2 cycles after the last word is written if that is later;
from the first of these cycles until the offer, no kernel is dispatched
while the arriving kernel is ready. With ``LANDING`` off the scoreboard is
release 1.5's, which its locked unit bench drives. The synthesized top has
48,816 cells (10,925 registers), 3 more than release 1.5's.

A probe in a scratch copy of the chain bench (not committed) saw stream
writes wait on a bank at most until 2 cycles before a completion cycle, for
all four kernel kinds, so the tail of a tile (the write register and the
two-beat buffer) is written by the second cycle after it, its offer comes
by the third, and the next dispatch by the fourth. The interface now gives
that bound.

Passes after the fix
--------------------

On commit 0da6cd7, in this build folder:

- ``test=late`` alone: BENCH PASS;
- the chain bench with trace on and off: BENCH PASS; the longest wait
  from a completion to the next dispatch is 4 cycles
  (``FIGURE chain_longest_dispatch_gap 4``), at the landing 4 cycles before
  the completion, where TSQRT(2,0) went 4 cycles after it;
- the late sweep (tile (1,0) 2 to 17 cycles before GEQRT(0), tile (2,0) 2
  to 21 before TSQRT(1,0)): all four copies pass;
- eight seeds of each I/O unit bench (input port, output port, scoreboard):
  PASS, with the scoreboard's dispatch gap of 2 cycles as before;
- sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
  on the top (``build/signoff/test_engine``): all passed. The twelve runs
  took 58 s together (note: over 40 s); the draw caught 30 of 30 and 18
  of 20 in control logic, with survivors 101 (the panel schedule's idle
  valid, proved harmless as 100 before, formal-1) and 106 (the slice
  control's delay line reset, 105 before);
- ``make bad-bench``: all seventeen bad inputs fail as they must, among
  them ``land_at_write.py`` (the engine's scoreboard with ``LANDING`` off)
  under ``test=late`` and the chain bench, and ``dispatch_past_offer.py``
  under the late sweep, now at TSQRT(2,0).

Layout and sign-off
-------------------

``make top-gds`` on commit 0da6cd7 synthesized both levels again; the
partition's netlist came out byte for byte as before, so none of its later
stages ran, and the top was laid out anew (flow report: +76.5 ps setup,
+12.4 ps hold). Both top runs were made with ``--record``, side by side at
seven jobs each (``runs/top_1000_29_signoff.txt``,
``runs/top_full_30_signoff.txt``)::

    SIGNOFF FAIL tqr_engine_1000 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tqr_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
            fail tqr_slice: build/signoff/slice_1000/report.json says PASS, but changed since: rtl/tqr_scoreboard.sv, rtl/tqr_stream_in.sv, rtl/tqr_engine.sv

``levels`` fails because this build's partition runs predate the RTL
change; the release run signs both levels off in order.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.5 (signoff-top-27, -28)
     - This layout (signoff-top-29, -30)
   * - Setup SS, 1000 / 900 MHz (ps)
     - +24.0 / +90.6
     - +83.2 / +194.2
   * - Hold FF (ps)
     - +12.3
     - +12.3
   * - Synthesized cells (sign-off's count)
     - 48,813
     - 48,799
   * - Own cell area (um2)
     - 9,795.4
     - 9,880.0
   * - Workload power at TT, 1000 / 900 MHz (mW)
     - 115.9 / 104.4
     - 116.2 / 104.7
   * - Static drop VDD / VSS at 1000 MHz (%)
     - 1.43 / 1.29
     - 1.42 / 1.32
   * - Port registers, farthest from the mean at SS (ps)
     - 24.4 (800 registers)
     - 29.3 (801, the landing report's register added)
