Run bench-5: survivors of sign-off's mutant check under other seeds
===================================================================

Sign-off's mutant check was run on the final layouts with ``--seed 2`` at
both levels and ``--seed 3`` at the top. With the bench of bench-4 the top
caught 24 of 30 mutants over all modules at seed 2, under the 85% that
sign-off asks for. The partition passed, with three survivors. We made each
survivor by hand in a copy of the RTL, and we ran the mutated builds of
these sign-off runs with the bench, to see why it was missed.

The old, longer cases (the parent of 594aff8) catch none of the seed-2
survivors either. All eleven runs of that time pass on each of them, so the
shorter cases of bench-4 dropped nothing here.

Survivors with a new stimulus
-----------------------------

Top, mutant 6: bit 2 of the scoreboard's read index stuck at 1 where it is
compared with the top tile of the running kernel. While TSQRT(1,0) runs,
the scan then sees c(0,0) from before the kernel, misses TSQRT(2,0) and
picks UNMQR(0,1), which runs first. The results do not change, and the
bench did not check the order. The specification (Dispatch) ranks panel
kernels first, then the lowest k, i and j, and the bench now checks this on
every traced kernel. A kernel that was ready, with all of its tiles
arrived, when the previous kernel of its matrix was dispatched has been
seen by a full scan before the next dispatch, so it must not rank above
the kernel that was dispatched. ``test=dense`` and ``test=reverse`` fail::

    ERROR cycle 4142: UNMQR(0,1) dispatched at 3587 ahead of TSQRT(2,0), which was ready at the previous dispatch at 1795

Top, mutant 27: the scoreboard's ``trace_ready`` taken as 1 in its dispatch
test, so a kernel may start while the output buffer is full. Only
``test=tall`` filled the trace queue, and it is not a sign-off run.
``test=upper`` now holds ``m_axis_tready`` low until cycle 6,400. Its fifth
trace record is queued at about cycle 5,950, so TSQRT(5,0) waits for room
(the run checks that a dispatch waited), and the run is 426 cycles longer::

    ERROR cycle 7017: TSQRT(5,0) dispatched at 5976 while the trace queue was full, until cycle 6401

Top, mutant 24 (row 2, slice 1) and partition, mutant 11 (row 0, slice 0):
two faults in the FMA's count of the addend's trailing zeros. The count
only decides the sticky bit of an addend whose lowest set bits fall below
the product's window. That bit changes the result only when the window
holds an exact rounding tie, which random data never gives. ``test=edge``
has a new 2x1 matrix, "sticky addends". Tile (0,0) has zero sigma in every
column, so the GEQRT leaves its row 0 as it came. Its A[0][0] is 0, so the
TSQRT has tau = 1 and w equals the row sum. With column 0 of tile (1,0)
fixed, the other elements were found by a search that used the reference
model's operations and a copy of the FMA's sticky logic (the search script
was not kept):

- row 0, column 1: fma(v(0,0), X[0][1], A[0][1]) with the addend shifted by
  57 and 6 trailing zeros in its significand (mutant 11 counts 7)
- row 2, column 2: fma(-v(2,0), w, X[2][2]) with the addend shifted by 60
  and 8 trailing zeros (mutant 24 counts 23)

Both sums are a tie in the window, and only the lost addend bits round
them up. The matrix adds 2,348 cycles to ``test=edge``::

    ERROR cycle 38818: matrix 16, result tile (0,0), beat 5 differs: word 2 b4054fd5, expected b40a9f55;
    ERROR cycle 38814: matrix 16, result tile (0,0), beat 1 differs: word 1 bfba67a2, expected bfba67a3;

The first line is mutant 24, the second mutant 11.

Survivors no test can reach
---------------------------

We found no stimulus for these, and the reading below was not proved by a
tool:

- Top, 1: bit 0 of a constant inverted in the FMA's leading-zero count, at
  the node that covers bits 1:0 of the magnitude and the constant 1 below
  them. It changes the count only when the magnitude is zero, and that sum
  is always an exact zero or a special value, whose result does not use the
  count.
- Top, 8: the input unit's flush test of element 3 of a beat (tile columns
  3 and 11) never true, so a subnormal there is stored as it came. Every
  stored element goes through an FMA or adder, which takes a subnormal as a
  zero of the same sign, before it is drained. The only raw use of a stored
  value is the slice's nonzero flag for column r, which reads it after
  reflectors 0 to r-1 have written it again, so only column 0 is read raw.
- Top, 97: the upper bound of the update kernel's reflector bank reads
  lost, so the tau registers are loaded again and again in an update
  kernel. They load the same words, because only panel kernels write the
  bank, and the drain's reads of the bank never meet a kernel.
- Top, 19: slice 0's reset leaf stuck high, and top, 99, with partition,
  98: the reset of the slice's write-row pipeline lost (stage 4 of slice 5)
  or inverted. The slices' valid registers copy the top's control words,
  which the top clears at the first edge of its own reset, and the
  control's pipelines then empty within eight cycles. What they leave is a
  write into the slice's row file, which every kernel loads afresh before
  it reads, or a partial sum into the tree, which acts only on a token from
  the sequencer. A reset in mid-kernel is followed by at least 8 closed
  cycles and a whole tile packet before the next kernel, so no reset test
  can tell.
- Partition, 108: the store decoder ignoring ``op_valid``. The slice loads
  its operation code and valid flag together from the sequencer, whose idle
  code is 0. The two disagree only in the cycle after the slice's own
  reset, and then the code is that of a valid word or 0.

Bench time
----------

Sign-off's bench check on the top (``--only lock,design,bench -j 4``),
Verilator with the build, at a machine load of about 20:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds after
   * - workload
     - 19,795
     - 19,795
     - 3.28
   * - dense
     - 15,469
     - 15,469
     - 2.53
   * - reverse
     - 11,045
     - 11,045
     - 1.93
   * - upper
     - 37,148
     - 37,574
     - 6.11
   * - edge
     - 36,581
     - 38,929
     - 6.06
   * - errors
     - 7,793
     - 7,793
     - 1.57
   * - onetile
     - 1,872
     - 1,872
     - 0.31
   * - backpressure
     - 8,739
     - 8,739
     - 1.39
   * - reset_in
     - 1,872
     - 1,872
     - 0.33
   * - reset_kernel
     - 3,047
     - 3,047
     - 0.88
   * - reset_out
     - 1,872
     - 1,872
     - 0.82
   * - reset_power
     - 1,872
     - 1,872
     - 0.31
   * - Sign-off figure ``rtl_simulation_s``
     - 147,105
     - 149,879
     - 25.2 (bench_5)

The time depends on the machine's load more than on the change. Run back
to back at a load of about 17, the bench of 1142d71 gave 31.1 s
(bench_base) and the new one 32.7 s (bench_6), with single runs moving by
up to 0.9 s either way. Other runs of the new bench gave 25.1 s at the top
(default_top) and 25.4 s in the partition (seed2_slice). The added cycles
(2,774, or 1.9%) set the cost, about 0.5 s. The workload still prints
``FIGURE update_cycles 553`` and ``FIGURE loop_cycles 20``.

Sign-off's mutant check
-----------------------

On the committed bench (``--only lock,design,bench,mutants -j 4``), one
run at a time:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - ``tqr_engine``, seed 2, before (top_seed_2)
     - 24 of 30 (FAIL)
     - 18 of 20
     - 1, 6, 8, 19, 24, 27, 97, 99
     -
   * - ``tqr_engine``, seed 2 (seed2_top)
     - 27 of 30
     - 18 of 20
     - 1, 8, 19, 97, 99
     - 738 s
   * - ``tqr_engine``, default draw (default_top)
     - 30 of 30
     - 18 of 20
     - 100, 106 (as in bench-4)
     - 659 s
   * - ``tqr_slice``, seed 2, before (slice_seed_2)
     - 29 of 30
     - 18 of 20
     - 11, 98, 108
     -
   * - ``tqr_slice``, seed 2 (seed2_slice)
     - 30 of 30
     - 18 of 20
     - 98, 108
     - 223 s

The seed-3 draw at the top still fails with the new bench (seed3_top, 922
s): 24 of 30 over all modules and 18 of 20 in control logic. Its survivors
were not worked on here:

- 4, bit 2 of the status packet's step count stuck at 1 at the start of a
  drain
- 18, the second A1 store of the update schedule at the wrong step
- 24 and 25, two more nodes of the FMA's trailing-zero count (pipeline 0 of
  slices 2 and 4)
- 29, the FMA's NaN test of operand a stuck at 0 (pipeline 0 of slice 3)
- 30, bit 0 of the exponent in the zero test of the scale multiplier
- 96 and 106 (control), the drain's tile row on the way to the status
  packet, and the configuration's column count after a bad packet

``mutants.csv`` gives ``6,all,caught,test=reverse``,
``24,all,caught,test=edge`` and ``27,all,caught,test=upper`` at the top and
``11,all,caught,test=edge`` in the partition.

Each new check was also shown on a copy of the RTL with the mutant made by
hand, in Verilator (built with sign-off's options) and in the simulator
(``RTL_DIR=... tests/bench/run_bench.sh TEST``). The copies come from
``tests/bad_inputs/stale_top_count.py`` (6, ``test=dense`` and
``test=reverse``), ``ignore_trace_room.py`` (27, ``test=upper``) and
``miscount_addend_zeros.py`` with ``mask`` (24) or ``swap`` (11) on
``test=edge``. The last one puts the faulty FMA beside ``u_fma0`` and
selects it by ``slice_id``, so that the other fifteen FMAs stay as they
are. Every copy failed with the lines shown above, in both simulators, and
in the simulator through ``tests/bad_inputs/expect_failure.sh`` as ``make
bad-bench`` runs it. The unchanged RTL passes all twelve runs and
``test=tall`` in both simulators.

Not checked
-----------

- The priority check assumes that the scan sees every tile that arrived
  before the previous dispatch. It holds in all twelve runs and in
  ``test=tall`` on the RTL, in Verilator and in the simulator.
- The survivors of seed 3 have no new stimulus yet, and sign-off's own
  seed-3 run on the bench of bench-4 had not finished when this record was
  written.
- Only sign-off's seed-2 and seed-3 draws and the default draw were run.
  The "sticky addends" matrix reaches two nodes of the trailing-zero count
  in two of the sixteen FMAs, so other draws can still leave FMA survivors.
