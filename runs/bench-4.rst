Run bench-4: the upper half of the banks in a shorter bench
===========================================================

The sign-off bench now reaches tile index 32, and its twelve runs take less
time than its eleven did.

Upper half of the banks
-----------------------

No sign-off run used a tile index above 15, so address bits 6 and 7 of the
tile and reflector banks were never set there, and the top's mutant 22
(reflector bank address bit 7 stuck at 0) survived. Only ``test=tall``
reached those words, in 81,848 cycles.

We added ``test=upper``, a 33x1 matrix with trace on. With one tile column
the tile index is the tile row, so tile 32 is the first reflector tile whose
bank words (128 to 131) have bit 7 set. Tiles 0 and 32 are random and the 31
between them are zero, so those TSQRTs see a zero sigma in every column and
take 1,038 cycles. The run takes 37,148 cycles.

``tests/bad_inputs/stick_tau_address.py`` copies the RTL with the reflector
bank's ``addr_in`` driven as ``{1'b0, addr[6:0]}``. On that copy the run
fails in Verilator, built with sign-off's options, and in the simulator
(``RTL_DIR=... tests/bench/run_bench.sh upper``)::

    ERROR cycle 35889: matrix 0, tau packet (0,0), beat 1 differs: word 0 3fe895e5, expected 3f800000; ...
    ERROR cycle 35891: matrix 0, tau packet (0,0), beat 2 differs: word 0 3ffa1f99, expected 3f8b97ec; ...
    BENCH FAIL: 2 failures in test upper

Tile 32 writes its tau values over those of tile 0, and the drain shows
them in tile 0's packet. The unchanged RTL passes.

Bench time
----------

The time is the engine's cycles. A profile of ``test=dense`` put 77% of the
time in the slices and most of the rest in the simulator's scheduler. The
bench's own code did not show. Kernel latency makes up about 95% of the
cycles (1,742 for a GEQRT, 1,790 for a TSQRT, 552 and 553 for the updates),
so we cut kernels where a larger case checked nothing that a smaller one
does not:

- ``test=workload``: 2x2, 2x3, 1x3 and 1x1 back to back (17 kernels, was
  50). Every kernel kind still runs with trace on, and the TSMQRs give the
  update figure. Updates are 26% of the kernel cycles (22% before), so the
  activity for power is a little higher.
- ``test=dense``: one 3x3 (was 4x4, 30 kernels against 14).
- ``test=reverse``: one 3x2 with tiles in reverse order and (1,1) last (was
  a reversed 3x2 and a 3x3 with (1,1) last).
- ``test=errors``: the loading errors on a 2x1 in place of a 2x2. The long
  packet now carries the header of the missing tile (1,0), which must still
  be accepted afterwards.
- ``test=backpressure``: the workload's matrices within 6 kernels (2x2 and
  1x1), so the 1x1's configuration still waits on the stalled drain.
- 40 quiet cycles after the last status packet, in place of 100.

Tile (1,1) in ``test=reverse`` used to arrive about 300 cycles after tile
(0,0), long before any TSMQR could run, so the second review's case S2 was
never set up. A scoreboard copy that tests TSMQR readiness by tile state
alone (``tests/bad_inputs/order_by_tile_state.py``) passed the old run. The
bench now holds the last tile back until the engine has completed every
kernel that can run without it (4 here), and that copy fails::

    ERROR cycle 6638: TSMQR(2,0,1) dispatched at 6082 before it was ready: c(i,j)=0 c(i,k)=1 c(k,j)=1 c(k,k)=3

The wait adds about 40 cycles.

Results
-------

Sign-off's bench check on the top (``--only lock,design,bench -j 3``).
Before is bench_0 on 43e22c2 with the machine at a load of about 6, after is
bench_3 on the committed cases with both mutant runs beside it (load 13 to
19). The reset runs count their cycles from the last reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Seconds before
     - Cycles after
     - Seconds after
   * - workload
     - 61,116
     - 13.31
     - 19,795
     - 3.90
   * - dense
     - 29,560
     - 5.81
     - 15,469
     - 2.89
   * - reverse
     - 26,537
     - 4.45
     - 11,045
     - 2.32
   * - upper
     -
     -
     - 37,148
     - 6.90
   * - edge
     - 36,641
     - 6.54
     - 36,581
     - 6.94
   * - errors
     - 10,744
     - 2.49
     - 7,793
     - 1.69
   * - onetile
     - 1,932
     - 0.36
     - 1,872
     - 0.34
   * - backpressure
     - 11,885
     - 2.18
     - 8,739
     - 1.58
   * - reset_in
     - 1,932
     - 0.39
     - 1,872
     - 0.36
   * - reset_kernel
     - 3,107
     - 0.83
     - 3,047
     - 1.00
   * - reset_out
     - 1,932
     - 0.71
     - 1,872
     - 0.78
   * - reset_power
     - 1,932
     - 0.31
     - 1,872
     - 0.48
   * - Sign-off figure ``rtl_simulation_s``
     - 187,318
     - 37.3
     - 147,105
     - 27.4

The partition's bench check gave 25.8 s (bench_slice_3), against 34.3 s for
the old cases in the same conditions. An earlier run of the same cases at a
load of 10 gave 30.6 s at the top (bench_2).

The checks are those of bench-3. The workload prints ``FIGURE
update_cycles 553`` and ``FIGURE loop_cycles 20``. Sign-off's coverage on
the top is unchanged at 99.478% of lines and 98.699% of branches, with the
same eight points uncovered (cov_base on a copy of 43e22c2, cov_2 on these
cases). All twelve runs and ``test=tall`` pass in the simulator too, and
``make bad-bench`` fails each of its three bad inputs with its message, as
before.

Sign-off's mutant checks ran on the committed cases (``--only
lock,design,bench,mutants -j 4``, both levels side by side):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
     - Time
   * - ``tqr_engine`` (bench_mutants)
     - 30 of 30
     - 18 of 20
     - 100, 106
     - 725 s
   * - ``tqr_slice`` (bench_slice_mutants)
     - 30 of 30
     - 18 of 20
     - 90, 98
     - 283 s

Mutant 22 is now caught by ``test=upper`` (``22,all,caught,test=upper`` in
``mutants.csv``). The other survivors are those of make-signoff-3, which the verification
notes list without a test.

Not checked
-----------

- Power and IR drop were not run on the new workload's activity, because
  they need the routed layouts. The workload has a larger share of updates
  than before, so the next whole sign-off must give both figures again.
- Gate-level runs of the bench (sign-off's gatesim) were not made.
