Run bench-3: exact panel latencies, the trace queue and a long run
==================================================================

Three gaps in the bench's checks were closed, each on the RTL as frozen.

Panel latencies. The bench accepted any GEQRT or TSQRT latency that fitted
some count of zero-sigma columns, so a latency error of a whole 47 cycles
would have passed. The model now writes, with each panel kernel in the
case files, its number of columns whose sigma is zero, and the bench checks
each panel kernel's latency, and the one-tile time at the ports, for
equality with the specification's formula. All case files were written
again by the generator, with unchanged stimulus and expected output.

Trace queue. The interface lets one trace record wait at the output with
four more queued, and dispatches no kernel while the queue is full. The
bench now checks, in every run, that a kernel is dispatched no earlier than
the acceptance of the fifth record before its own.

Long run. No run used a tile position above 15, so the upper address bits
of the banks were never set, and the top's mutant survivor 22 (address bit
7 of the reflector bank stuck at 0) had no test. ``test=tall`` sends a 64x1
matrix with trace on: random tiles at indices 0, 16, 32, 48 and 63 and zero
tiles elsewhere, so that 59 of its 63 TSQRTs take 1,038 cycles in place of
1,790. The output is held off for its first 15,000 cycles, so the trace
queue fills. The run takes 81,908 cycles, about 9 s in Verilator and 10 s in
the team's simulator with the build, too long for the sign-off bench's 40 s
beside its eleven runs, so it runs in ``make test-long`` (and so in CI).

Results
-------

On the RTL (``tests/bench/run_bench.sh tall``)::

    GEQRT: 1 records, latency 1742 to 1742 cycles, longest loop 20 cycles
    TSQRT: 63 records, latency 1038 to 1790 cycles, longest loop 20 cycles
    81908 cycles
    trace queue: 1 dispatches waited for room
    BENCH PASS

On the mutated build of the top's sign-off run in make-signoff-3, with
``+test=tall``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - none
     - BENCH PASS
   * - 22, reflector bank address bit 7 stuck at 0
     - BENCH FAIL, 6 failures: the tau packets of tiles 0 and 16 differ at the drain
   * - 100, valid on the panel schedule's idle words
     - BENCH PASS (no test possible, see *Yser-TQR verification*, Known gaps)
   * - 106, lost reset of the slice's operation delay line
     - BENCH PASS (as 100)

Bad inputs (``make bad-bench``), each failing with its own message::

    bad input, bench, port timing: the check failed as it must: ERROR cycle 1832: onetile port time 1794 cycles leaves 1742 for the GEQRT, specified 1789
    bad input, bench, trace latency: the check failed as it must: ERROR cycle 15001: GEQRT(0) latency 1742 (dispatch 70, completion 1812), specified 1789
    bad input, bench, trace queue: the check failed as it must: ERROR cycle 15006: TSQRT(13,0) dispatched at 14281 while the trace queue was full, until cycle 15001

The first two use kernel lists with one zero-sigma column fewer than the
model found. The third uses a copy of the RTL whose scoreboard does not
wait for room in the trace queue. That copy also loses records and
dispatches kernels before they are ready, which the bench reports too.

Sign-off's own mutant check runs only the bench's listed runs, so it still
counts 22 as a survivor. The sign-off bench's own eleven runs passed with
the new checks (make-signoff-3).
