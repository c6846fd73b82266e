Run review-3: independent review of the arrival check from the last beat's report
==================================================================================

After release 1.6 (commit af33605) the RTL change of record scoreboard-2
went to an independent review with the interface's and the
specification's dispatch rules, the change, its commit messages and the
benches. The review worked in a scratch copy and found no fault in the
RTL. Its three findings concern verification and the record.

What it ran, all passing on af33605:

- a scratch stress bench of the engine, 24 runs of 100 matrices (20 in the
  group up to 8x8) on seeds 11 to 16: tiles landing near completions,
  bad packets before 40% of the tiles with gaps on the input, trace on with
  ``m_axis_tready`` low 30% of the time. It checked the panel rule with
  tiles present from their last beat, that every kernel's tiles were
  written before its dispatch, one dispatch per kernel, a status packet per
  matrix, and each landing report against the port. It saw 354 episodes of
  the late hold, completion-to-dispatch gaps of 1 to 4 cycles, and the
  6-cycle dispatch from idle in 440 of 440 cases. On release 1.5's RTL it
  fails: ``TSMQR(1,0,1) dispatched at 1024218 ahead of TSQRT(2,0) ... (tile
  landed 1024211, written 1024217)``;
- a scratch unit bench of the input port's landing report with random
  packets, errors, bank and error back-pressure and resets, 4 seeds of
  6,000 packets;
- the chain bench, ``test=late``, the late sweep and the I/O unit benches.

Findings and what was done:

.. list-table::
   :header-rows: 1

   * - Item
     - Finding
     - Response
   * - F1
     - With the hold while an offer waits for the tile's last word removed (``offer_hold = offer_due && offer_ready``), the chain bench, the late sweep and three stress runs of 120 matrices still pass. A copy that offers without waiting for the write is caught
     - A directed test of the scoreboard with ``LANDING`` on (``tests/unit/tqr_scoreboard_landing_tb.sv``) lands tile (1,0) 8 cycles before GEQRT(0) completes and writes it 3 cycles after. It passes, and fails on ``tests/bad_inputs/drop_late_hold.py`` with ``ERROR UNMQR(0,1) dispatched at 58 ahead of TSQRT(1,0), whose tile landed at 49``. The hold stays. That no engine input needs it is listed in the verification notes' known gaps
   * - F2
     - No unit-level test looks at ``tile_landing`` or runs the scoreboard with ``LANDING`` on
     - ``tests/unit/tqr_stream_in_landing_tb.sv`` sends three good tiles (one with bank 7 held 10 cycles after its last beat, tile_valid 11 cycles after the report) and a short, a long and a duplicate packet. It passes, and fails on ``tests/bad_inputs/land_on_any_tlast.py`` with ``ERROR cycle 192: report of tile 2, expected -1``. Both tests run in ``make test-units`` (``tests/unit/run_landing_units.sh``)
   * - F3
     - The chain bench's offsets 2 to 9 land at or after TSMQR(1,0,2)'s completion, because the port's back-pressure moves the tile's tail; no landing 1 to 3 cycles before it is produced. Commit 0da6cd7's message says the tile lands 2 to 17 cycles before
     - The bench prints each achieved landing. The verification notes and record scoreboard-2 give the achieved range (4 to 11 cycles before, or up to 17 after); the commit message stays as written

After the new tests, ``make bad-bench`` made all 19 bad inputs fail as
they must, and CI passed on a clean clone of commit bb31d88 with an empty
home folder in 795 s.

Not run by the review: gate-level or equivalence runs, long
``m_axis_tready`` stalls, the 6-cycle dispatch from idle in the middle of
a matrix, matrices larger than 8x8. The new tests change no RTL, so the
release's layouts and sign-off stand.
