Run bench-6: survivors of sign-off's seed-3 draw at the top
===========================================================

Sign-off's mutant check with ``--seed 3`` at the top caught 24 of 30
mutants over all modules with the bench of bench-5 (seed3_top), under the
85% that sign-off asks for, and 18 of 20 in control logic. We read the
RTL of each survivor, and the mutated netlist where the RTL did not settle
it. Three of them are FMA and multiplier faults that need exact values,
and one new matrix in ``test=edge`` now reaches all three, as runs of the
mutated build of that sign-off run (``+signoff_mutant=N``) show. The other
five change no output that we could find.

Survivors with a new stimulus
-----------------------------

Mutants 24 and 25 are two more nodes of the FMA's count of the addend's
trailing zeros, in pipeline 0 of slices 2 and 4 (rows 4 and 8 of a tile):

- 24 reads a count of 16 as 17. It loses the sticky bit at a shift of 67,
  where the addend's lowest set bit is the only one below the window.
- 25 reads a count of 15 as 14. It raises a sticky bit at a shift of 65,
  where the 15 bits below the window are zero.

Either one changes a result only when the window holds an exact rounding
tie. We used the construction of bench-5's "sticky addends" matrix. The new
2x1 matrix has zeros in tile (0,0) except for A[0][3], A[0][4] and column
14, so its GEQRT keeps row 0 as it came. Column 0 of tile (1,0) is nonzero
only in rows 4 and 8, so v(0,0) = 0, tau = 1 and the TSQRT's w for column c
is A[0][c]. The update of row 4 in column 3 is then fma(-v(4,0), A[0][3],
X[4][3]) and that of row 8 in column 4 is fma(-v(8,0), A[0][4], X[8][4]).
With v fixed by column 0, the tie asks for a product whose low bits are a
given residue, and the significand of A[0][c] follows from the inverse of
v's odd significand modulo 2^24 (``model/find_sticky_ties.py``, which
prints the pairs below). We checked each pair against the reference
model's ``fma`` and against an exact sum with the sticky bit forced:

.. list-table::
   :header-rows: 1

   * - Mutant
     - A[0][c]
     - Addend
     - Shift
     - Model
     - Mutant
   * - 24, row 4, column 3
     - 0x3FACD940
     - 0xAB010000
     - 67
     - 0xBF4E3C95
     - 0xBF4E3C94
   * - 25, row 8, column 4
     - 0x3FAD6EE5
     - 0x2C008000
     - 65
     - 0x3F8B3070
     - 0x3F8B3071

Mutant 30 inverts bit 0 of the exponent in the zero test of the scale
multiplier's operand b, the tree sum S in w = mul(tau, S). A zero S is then
taken as 1.0 * 2^-127, and tau * 2^-127 is flushed for every tau below 2.
A Householder tau lies in [1, 2], and only tau = 2 lets the fault through.
The same matrix therefore gives tile (0,0) a column 14 of alpha = 1.0 and
one element 2^-30 below it. Sigma is 2^-60, norm2 rounds to 1.0 and tau
is exactly 2.0. Column 15 is zero, so S = +0,
and the mutant's w of 2^-126 reaches R(14,15) as 0x80800000.

The matrix adds 2,395 cycles to ``test=edge`` (38,929 to 41,324). On the
mutated build of seed3_top, which reads the cases at run time, the run
fails under each mutant and passes without one::

    ERROR cycle 41215: matrix 17, result tile (0,0), beat 7 differs: word 4 bfad6ee5, expected bfad6ee6;
    ERROR cycle 41217: matrix 17, result tile (0,0), beat 9 differs: word 4 b4622483, expected b49dd3b7;
    ERROR cycle 41238: matrix 17, result tile (0,0), beat 30 differs: word 7 80800000, expected 00000000;

The lines are the first of mutants 24, 25 and 30, in that order.

Survivors no test can reach
---------------------------

We found no stimulus for these. The readings below were not proved by a
tool:

- 4, bit 2 of the drain's ``steps`` stuck at 1 when a drain starts. The
  count is read only in the test for a tau packet, j <= i and j < steps.
  Since i < M and j < N, the first term already gives j < min(M, N), and a
  larger count never fails the second.
- 18, the update schedule's store at step ``STORE_A1_ROW0 + 1`` (513)
  compared with 512. The word of step 512 (000) is also the case's
  default, so the mutated netlist has no comparison of its own for it.
  ``store_word`` is then 001 at step 512 and 000 at step 513, while
  ``store`` keeps its own comparisons. The two halves of the top tile's
  row 2s are thus stored in the other order. That row changes only under
  reflector 2s, and the last of these (reflector 14) has its last update
  at step 495. Both words are final before either store, and the bank
  ends up the same.
- 29, the NaN test of operand a stuck at 0 in pipeline 0 of slice 3. A NaN
  reaches operand a of a slice FMA only as a reflector element or a
  diagonal element. A NaN reflector element also makes its column's
  sigma, scale and tau NaN, and w = mul(tau, S) is then NaN whatever the
  products give. For a NaN diagonal element the mutant gives alpha as an
  infinity, but alpha_sq is NaN through operand b. The difference would
  show only with a zero sigma, where beta = alpha, and the column below
  the diagonal must then stay zero under the earlier reflectors, whose
  sums include the NaN itself. A scratch case with a signalling NaN at
  (6,0), (6,6), (7,6) and (6,3) of 1x1 tiles, in row 6 of a bottom tile
  and at the diagonal (6,6) of a top tile passed on the mutated build.
- 96, bit 0 of the drain's tile row cleared on the way to the status
  state. The row is read again only in the tile state, after the next
  drain start has cleared it, and the status beat carries no tile index.
- 106, the column count of a configuration packet with an error loaded
  into ``cfg_cols``. A configuration header is taken only while the input
  port is idle (it waits on the port while a matrix loads or is factored),
  a tile header taken while idle is error 3 whatever its index, and the
  next valid configuration loads the count again before any tile is
  checked against it. The scoreboard copies the count only with
  ``cfg_valid``.

Bench time
----------

Sign-off's bench check on the top (``--only lock,design,bench -j 3``),
Verilator with the build, at a machine load of about 11 (bench_7). The
cycles are the same in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds after
   * - workload
     - 19,795
     - 19,795
     - 3.38
   * - dense
     - 15,469
     - 15,469
     - 2.67
   * - reverse
     - 11,045
     - 11,045
     - 2.71
   * - upper
     - 37,574
     - 37,574
     - 8.08
   * - edge
     - 38,929
     - 41,324
     - 7.63
   * - errors
     - 7,793
     - 7,793
     - 1.73
   * - onetile
     - 1,872
     - 1,872
     - 0.41
   * - backpressure
     - 8,739
     - 8,739
     - 1.98
   * - reset_in
     - 1,872
     - 1,872
     - 0.44
   * - reset_kernel
     - 3,047
     - 3,047
     - 1.02
   * - reset_out
     - 1,872
     - 1,872
     - 0.74
   * - reset_power
     - 1,872
     - 1,872
     - 0.45
   * - Sign-off figure ``rtl_simulation_s``
     - 149,879
     - 152,274
     - 31.2 (bench_7)

The added cycles (1.6%) cost about 0.4 s at the speed of ``test=edge``. The
rest of the difference to bench_5 (25.2 s) is the machine's load, which
moved single runs by more than that in bench-5. The bench checks of the
mutant runs below gave 28.1 s (seed3_top_2), 32.7 s (default_top_2) and
28.4 s (seed2_top_2). The workload still prints ``FIGURE update_cycles
553`` and ``FIGURE loop_cycles 20``.

Sign-off's mutant check
-----------------------

On the committed bench (``--only lock,design,bench,mutants -j 3``), one
run at a time:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - ``tqr_engine``, seed 3, before (seed3_top)
     - 24 of 30 (FAIL)
     - 18 of 20
     - 4, 18, 24, 25, 29, 30, 96, 106
     - 922 s
   * - ``tqr_engine``, seed 3 (seed3_top_2)
     - 27 of 30
     - 18 of 20
     - 4, 18, 29, 96, 106
     - 1,022 s
   * - ``tqr_engine``, default draw (default_top_2)
     - 30 of 30
     - 18 of 20
     - 100, 106 (as in bench-5)
     - 899 s
   * - ``tqr_engine``, seed 2 (seed2_top_2)
     - 27 of 30
     - 18 of 20
     - 1, 8, 19, 97, 99 (as in bench-5)
     - 976 s
   * - ``tqr_slice``, seed 2 (seed2_slice_2)
     - 30 of 30
     - 18 of 20
     - 98, 108 (as in bench-5)
     - 296 s

``mutants.csv`` gives ``24,all,caught,test=edge``,
``25,all,caught,test=edge`` and ``30,all,caught,test=edge``.

Bad inputs and runs on the RTL
------------------------------

Each kill was also shown on a copy of the RTL with the mutant made by hand.
``tests/bad_inputs/miscount_addend_zeros.py`` has two new variants, ``high``
(slice 2, a count of 16 reads 17) and ``low`` (slice 4, 15 reads 14), and
``tests/bad_inputs/zero_scale_exponent.py`` makes the scale multiplier's
zero test on exponent field 1. ``test=edge`` fails on each copy with the
lines above, in Verilator built with sign-off's options and in the
simulator through ``tests/bad_inputs/expect_failure.sh``.

The unchanged RTL passes the twelve runs and ``test=tall`` (81,848 cycles)
in Verilator and in the simulator.

Not checked
-----------

- The readings of mutants 4, 18, 29, 96 and 106 were not put to a proof.
  The scratch case for 29 covers the NaN positions named there and no
  others.
- In the partition only the seed-2 draw was run again. Its bench check
  gave 27.3 s (seed2_slice_2).
- The new matrix reaches two more nodes of the trailing-zero count, so
  FMA survivors remain possible under other draws.
