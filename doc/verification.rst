Yser-TQR verification
=====================

The engine is verified against a bit-exact Python reference model. The model
follows the specification's operation sequences with an exact binary32
library, and writes the case files that the testbench reads. The testbench
was written from the specification and the interface document alone. It
sees the design only at its ports.

Reference model
---------------

``model/test_model.py`` checks the model itself:

- Q times R, rebuilt in float64 from the model's reflectors, gives back the
  input to about 2e-7 relative, and the magnitudes of R match numpy's QR, for
  shapes from 1x1 to 4x4.
- The dependency checker accepts the reference order and other valid orders,
  which give the same bits, and rejects orders that break a rule.
- Packet encoders and decoders round-trip, and every case folder replays
  through the model's matrix life cycle to its own expected files.

The floating-point library is compared with exact rational arithmetic on
edge-weighted operands (``tests/unit/test_fp32.py``).

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - Seven matrices back to back (2x2, 3x2, 1x3, 2x3, 1x1, 4x2, 3x3), trace on. Prints the update and loop figures
   * - ``test=dense``
     - One 4x4 matrix, trace on
   * - ``test=reverse``
     - Tiles in reverse order, and tile (1,1) last in a 3x3 (second review, S2)
   * - ``test=edge``
     - Zero column, zero diagonal, zero tiles, 1e-20 scaling, infinities, NaN, elements beyond the range, with their status flags (R5, S4); a pair sum that rounds into the next binade, an infinity against a finite sum one binade below it, and a tile whose columns cancel down to ties in the FMAs' rounding
   * - ``test=errors``
     - Every error code once, each followed by recovery, then two bad packets back to back; random stalls on both streams, and each error record held at the output for 12 cycles
   * - ``test=onetile``
     - A 1x1 matrix timed at the ports: 15 chained loops show any extra loop cycle (R3)
   * - ``test=backpressure +seed=1``
     - Random stalls on both streams, with the next configuration waiting on a stalled drain (S5)
   * - ``test=reset_in``, ``test=reset_kernel``, ``test=reset_out``, ``test=reset_power``
     - Minimum-length resets in an input packet, in a kernel, in an output packet and at power-up, each followed by a beat in the first cycle the port can take it (R4)
   * - ``test=tall``
     - A 64x1 matrix, trace on, that fills every tile position and every reflector bank word. Random tiles stand at indices 0, 16, 32, 48 and 63 and the rest are zero, so that most TSQRTs are short. The output stalls for the first 15,000 cycles, so the trace queue fills and holds back a dispatch. About 80,000 cycles, so it runs outside the sign-off bench (``make test-long``)

Every run compares results, tau values and status packets bit for bit,
checks each trace record against the dependency rules, the bench's own cycle
count, the kernel latency table and the depth of the trace queue, and holds
the stream ports to the AXI4-Stream rules and the reset timing. The model
writes, with each panel kernel, its number of columns whose sigma is zero,
so the bench checks GEQRT and TSQRT latencies, and the one-tile time at the
ports, for equality.

Unit benches
------------

- FP units: every unit against the library on vectors weighted toward edge
  cases, and a longer random run outside CI.
- Slice: all four kernel kinds and a random mix of every operation, cycle by
  cycle, against a model of eight slices and the tree.
- Stream ports, scoreboard and reset tree: error cases, back-pressure, reset
  in mid-packet and dispatch order with tiles in reverse order, on three
  seeds each.
- Engine smoke test: a 1x1 and a 2x2 matrix with random gaps and stalls.

Other checks
------------

- Equivalence of the synthesized and placed netlists of both levels with the
  RTL, with the scan enable held low.
- Four-state simulation from an unknown start through a minimum reset: no
  stream control output is unknown, and a 1x1 matrix comes back exact. It
  runs on the RTL, and on the final netlists in ``make signoff``.
- Scan flush through every chain of both levels, flat timing across the
  hierarchy and the clock report at the port registers, on the routed
  levels in ``make signoff``. Each of these, and the floorplan check, was
  seen to fail on a bad input made from real results (``make bad-inputs``,
  record own-checks-3). The bench's exact panel latencies fail on a kernel
  list with one zero-sigma column more or less than the model found, at the
  ports in ``test=onetile`` and in the trace records of ``test=tall``
  (record bench-3).
- The floorplan check holds the placed design to its outline, utilization,
  SLVT share, keep-outs, taps, pin sides, layers and order, macro order and
  orientation, scan chains and routing layers.

Known gaps
----------

Mutant survivors. The mutants that earlier sign-off runs left were answered
where a test can reach them:

- the slice's pair adder: bit 1 of the exponent after a rounding carry
  stuck at 1, and its infinity flag stuck at 0 (an infinity against a
  finite operand one binade below it then takes the ordinary path and
  comes out finite); and one select of the FMA's trailing-zero count
  inverted, which changes the sticky bit of a sum whose lowest set bit is
  the lowest bit of the FMA's window. Three matrices of ``test=edge`` now
  reach them. The mutated builds of the partition's sign-off run
  (signoff-slice-5) were run again on the new cases, and ``test=edge``
  fails under each of the three and passes without them (run bench-2);
- the input unit: an error record's fields taken again at every later
  input beat. ``test=errors`` now holds each record at the output and ends
  with two bad packets back to back. A build with this change made by hand
  in the RTL fails the run, and the unchanged RTL passes (run bench-2);
- at the top, a stuck address bit 7 of the reflector bank. Only a matrix
  with a reflector tile at index 32 or more shows it, and the shortest such
  run is too long for the sign-off bench's 40 s. ``test=tall`` fails under
  this mutant (the tau packets of tiles 0 and 16 differ at the drain) and
  passes without it, on the mutated build of the top's sign-off run (record
  bench-3). Sign-off's own mutant check runs only the bench's listed runs,
  so it still counts this mutant as a survivor.

The survivors below have no test, and the reading of the RTL found none
possible. This reading was not proved by a tool:

- at the top, a valid flag raised on idle control words of the panel
  schedule. These words carry operation code 0, and every user of the
  valid flag (the slices' operation decoders and the tree's token) also
  decodes the code, which 0 never matches;
- a lost reset on a stage of the slice's control pipeline (the operation
  delay line at the top, the partial-sum valid line in the partition's
  run). These lines shift in zeros while the operation valid is in reset,
  so what a reset leaves in them comes out within four cycles of its end:
  a delayed write into the row file, which every kernel loads afresh before
  it reads, or a partial-sum valid into the idle tree. The reading found
  nothing that acts on either before the next kernel;
- the slice's operand registers loading on a word whose tag asks for them
  without its valid flag. The tag and data registers ahead of them load
  only on a valid word, so such a load repeats the last word that was
  loaded with its valid flag into the register that already holds it.

Other gaps:

- The bench does not check the dispatch priority, which the interface
  leaves free.
- The eleven runs took 38.0 s in all in the top's run of make-signoff-3
  (34.3 s in the partition's), against 40 s, and 41 to 46 s in earlier runs
  made beside other jobs on the same machine. A profile of ``test=dense`` put about a third of
  its time in the simulator's scheduler, which the clock gates' many gated
  clocks load, and most of the rest in the FMAs and the SRAM models.
- The review's run with the loop padded to 28 cycles does not exist. The
  slice reads a row file value 8 cycles after its update, so the loop can
  grow to 24 at most at the full update rate, and only with a new issue
  order (specification, Reflector loop). Placement needed none of the
  reserve, so no padded build was made. A tile size of 8 is not built.
