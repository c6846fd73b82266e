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
     - Four matrices back to back (2x2, 2x3, 1x3, 1x1), trace on. Prints the update and loop figures
   * - ``test=dense``
     - One 3x3 matrix, trace on
   * - ``test=reverse``
     - A 3x2 matrix, trace on, with tiles in reverse order and tile (1,1) last. The bench holds (1,1) back until the engine has completed every kernel that can run without it, so TSMQR(2,0,1) is ready by tile state alone and must wait for TSMQR(1,0,1) (second review, S2)
   * - ``test=upper``
     - A 33x1 matrix, trace on. Tile 32 is the first reflector tile in the upper half of the tile and reflector banks (address bit 7). Tiles 0 and 32 are random and the rest are zero, so its TSQRTs are short (37,600 cycles). The output is held until cycle 6,400, so the trace queue fills and a dispatch waits
   * - ``test=edge``
     - Zero column, zero diagonal, zero tiles, 1e-20 scaling, infinities, NaN, elements beyond the range, with their status flags (R5, S4); a pair sum that rounds into the next binade, an infinity against a finite sum one binade below it, a tile whose columns cancel down to ties in the FMAs' rounding, and two 2x1 matrices whose TSQRT updates round a tie that only the addend's bits below the FMA's window decide (rows 0, 2, 4 and 8), the second with a GEQRT tau of exactly 2 over a zero column
   * - ``test=errors``
     - Every error code once, each followed by recovery, then two bad packets back to back; random stalls on both streams, and each error record held at the output for 12 cycles
   * - ``test=errors +busy`` (release 1.2)
     - The errors run, then five matrices of the busy case, each sent up to a moment under test, reset there, and sent again with its configuration offered in the first cycle after the reset: a configuration in the cycle after the matrix's own; configurations back to back between tiles, malformed ones among them (codes 2 and 7); one before the last tile and the next one in the cycle after the last beat, which must wait through state 3; two bad ones and the next matrix's configuration during the drain (state 4); four with ``m_axis_tready`` held low, so that the port stops behind a full record slot
   * - ``test=onetile``
     - A 1x1 matrix timed at the ports: 15 chained loops show any extra loop cycle (R3). Sign-off takes twelve runs at most, so it runs in ``make test-long``, while ``test=reset_power`` sends the same matrix on the netlists
   * - ``test=backpressure +seed=1``
     - Random stalls on both streams, with the next configuration waiting on a stalled drain (S5)
   * - ``test=reset_in``, ``test=reset_kernel``, ``test=reset_out``, ``test=reset_power``
     - Minimum-length resets in an input packet, in a kernel, in an output packet and at power-up, each followed by a beat in the first cycle the port can take it (R4)
   * - ``test=late``
     - Four 2x24 matrices, trace on, tiles in row order. The bench holds tile (1,0) of each back and sends it so that its last beat lands 12, 52, 92 and 132 cycles before GEQRT(0) completes, so TSQRT(1,0) is ready at the completion and must go ahead of the update kernels
   * - ``test=tall``
     - A 64x1 matrix, trace on, that fills every tile position and every reflector bank word. Random tiles stand at indices 0, 16, 32, 48 and 63 and the rest are zero, so that most TSQRTs are short. The output stalls for the first 15,000 cycles, so the trace queue fills and holds back a dispatch. About 80,000 cycles, so it runs outside the sign-off bench (``make test-long``)

Since release 1.2 the errors run is extended by ``+busy``, at both levels.
The bench also holds every run to two bounds of its
own: a header on the port of an idle or loading engine is taken within 64
cycles, and an error record leaves within 64 cycles of its beat, counting
only cycles with ``m_axis_tready`` high. It matches each record to its own
input line, so that records lost to a reset are allowed for.

Every run compares results, tau values and status packets bit for bit,
checks each trace record against the dependency rules, the bench's own cycle
count, the kernel latency table and the depth of the trace queue, and holds
the stream ports to the AXI4-Stream rules and the reset timing. The model
writes, with each panel kernel, its number of columns whose sigma is zero,
so the bench checks GEQRT and TSQRT latencies, and the one-tile time at the
ports, for equality. The bench also checks the dispatch priority of the
specification (Dispatch): no kernel that was ready, with its tiles present,
at the previous dispatch may rank above the one dispatched, and no update
kernel is dispatched while a panel kernel is ready whose tiles were all
present more than 6 cycles before. In every run with trace on, a kernel
whose latest tile arrives with the engine idle and the trace queue empty
must be dispatched exactly 6 cycles after that tile's last beat.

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

The scoreboard's unit bench drives ``tile_valid`` alone, so it runs the
scoreboard with its parameter ``LANDING`` off, where the arrival check
starts from ``tile_valid``. Two directed tests cover the landing report
(``tests/unit/run_landing_units.sh``, in ``make test-units``):

- the input port reports three good tiles, one of them with bank 7 held
  for 10 cycles after its last beat, each in the cycle after its last beat
  and before its ``tile_valid``, and no short, long or duplicate packet;
- the scoreboard with ``LANDING`` on dispatches GEQRT(0) 5 cycles after the
  report from idle, and puts TSQRT(1,0), whose tile lands 8 cycles before
  GEQRT(0) completes and is written 3 cycles after it, ahead of the waiting
  UNMQR(0,1) and after the write.

An input port that reports any ``tlast`` of a tile body fails the first,
and a scoreboard that holds the dispatch only in the offer's own cycle
fails the second (``make bad-bench``).

The input port's unit bench checks the behaviour of release 1.2: a
configuration while tiles are outstanding is dropped with code 8, a
malformed one gives code 2, the missing tile still completes the matrix,
and the next configuration waits until the engine is idle. With the input
port of release 1.1, which held such a configuration, the unit bench
stalls and the errors run fails (``make bad-bench-busy``).

Release 1.3 reworks two handshake paths without a change of cycle
behaviour: the input skid buffer's free slot takes the port's data whenever
the port is ready, and the output stage chooses its next word before
``m_axis_tready`` decides whether it loads. The bench's twelve runs, every
unit bench, coverage and the mutant draw passed on the reworked RTL, with
the same two survivors (100 and 105) and the same figures (553 and 20
cycles, 37 cycles a tile at the input port's unit bench, 2,293 cycles for
the output port's drain). Both levels are signed off at 1000 and 900 MHz
with the same bench, since the bench runs at each configuration's period.

Release 1.4 adds the scoreboard's arrival check and the bench's checks of
dispatch on arrival and of the panel rule, with ``test=late``. On release
1.3's RTL eight of the fourteen runs failed them; on release 1.4's every
run, eight seeds of the scoreboard's unit bench, the other unit benches,
coverage and the mutant draw passed, with survivors 100 and 105 as before
and a new one, 106 (record scoreboard-1).

``test=late`` lands tile (1,0) of its four 2x24 matrices 12, 52, 92 and 132
cycles before GEQRT(0) completes, and tile (2,0) of its eight 3x2 matrices 8
to 15 cycles before TSQRT(1,0) completes, where the tile's last words meet
the TSQRT's last bank accesses. Two runs in ``make test-long`` go further:

- ``tests/bench/late_sweep.sh`` runs ``test=late`` in copies of the locked
  bench with the held tiles at every offset from 2 to 17 cycles before
  GEQRT(0) completes and from 2 to 21 before TSQRT(1,0) completes;
- ``tests/bench/chain_tb.sv`` sends 3x4 matrices whose tile (2,0) is sent to
  land 2 to 17 cycles before TSMQR(1,0,2) completes (tile (1,1) held back, so that no
  GEQRT(1) is ready), with trace on and off. It reads dispatches and
  completions from the engine's own signals, so it runs on the RTL only,
  and checks the panel rule and that each dispatch comes at most 4 cycles
  after the completion before it (the interface's bound; every completion
  there leaves a kernel ready). The port's back-pressure moves the
  landings: a tile lands 4 to 11 cycles before the completion, or up to 17
  cycles after it.

The RTL with the arrival check started from ``tile_valid`` fails
``test=late`` and the chain bench, and the RTL without the dispatch hold for
an offer fails the sweep (``make bad-bench``).

Other checks
------------

- Equivalence of the synthesized and placed netlists of both levels with the
  RTL, with the scan enable held low.
- Four-state simulation from an unknown start through a minimum reset: no
  stream control output is unknown, and a 1x1 matrix comes back exact. It
  runs on the RTL, and on the final netlists in ``make signoff``.
- Scan flush through every chain of both levels, flat timing across the
  hierarchy and the clock report at the port registers, on the routed
  levels in ``make signoff``. Flat timing and the clock report run at both
  grades' periods, each on that grade's sign-off runs. Each of these, and the floorplan check, was
  seen to fail on a bad input made from real results (``make bad-inputs``,
  record own-checks-3). The bench's exact panel latencies fail on a kernel
  list with one zero-sigma column more or less than the model found, at the
  ports in ``test=onetile`` and in the trace records of ``test=tall``
  (record bench-3). ``test=upper`` fails on an RTL copy whose reflector
  bank loses address bit 7, and ``test=reverse`` on one whose scoreboard
  orders the updates of a tile by tile state alone (record bench-4).
  ``test=dense`` and ``test=late`` fail on one whose scoreboard leaves an
  arriving tile's kernel to its scan (record scoreboard-1).
- ``make handoff`` takes a level's views only from sign-off runs of both
  grades that passed on the current layout and constraints, and its timing reports,
  read from the hand-off folder alone, fail on a missing file, an
  unmatched constraint name, a loaded net without parasitics or a
  constraint gap. ``make bad-handoff`` shows each of these checks and the
  scan chain tracing failing on a broken copy (record handoff-1).
- The floorplan check holds the placed design to its outline (the
  partition to its frozen one), utilization,
  SLVT share, keep-outs, taps, pin sides, layers and order, macro order and
  orientation, scan chains and routing layers.
- The edge check holds each routed level's GDS to the shapes that its
  edges allow, and the seam check runs the kit's DRC deck along the seam
  between two engines, one mirrored below the other, against the engine
  alone, and traces the supply nets that meet there. ``make bad-edges`` and
  ``make bad-seam`` show both failing (record seam-1).

Requirement trace
-----------------

Every requirement of *Yser-TQR engine specification*, and of *Yser-TQR
interface* for what is seen at the ports, is listed below with the runs,
benches and checks that cover it. We name a check only where its code was
read and found to test the requirement. A row marked *Partly* or *Open*
says what is left unchecked and why. Rows on the bench hold for the RTL, and
for the synthesized and final netlists through sign-off's ``gatesim`` check,
which runs the eleven listed runs on both. ``test=tall`` runs on the RTL
only. Unit benches are named by their unit (``tqr_scoreboard`` stands for
``tb/unit/tqr_scoreboard_tb.sv``), sign-off checks by their names in
``signoff help checks``, and the floorplan check's items by their names in
its report. Interface sections are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Requirement
     - Section
     - Checked by
   * - Up to 64 resident tiles (M*N at most 64), K = min(M, N) steps of the
       four kernels
     - Kernels
     - Every bench run. Each trace record must be a kernel of the model's
       list and appear once, a matrix with trace on must send one record
       for each of its kernels, and the status packet's kernel count is
       compared. ``test=tall`` holds all 64 tiles. A configuration with
       M*N over 64 is rejected in ``test=errors``.
   * - Kernels run one at a time
     - Kernels
     - Every bench run fails a dispatch before the previous completion.
       ``tqr_scoreboard`` fails a dispatch while the sequencer is busy.
   * - Readiness from the tile counters
     - Dependencies
     - Every bench run holds each trace record to the counter table.
       ``tqr_scoreboard`` models the table and the orderings it implies.
       ``model/test_model.py`` accepts valid orders and rejects broken ones.
   * - The same bits in any arrival order
     - Dependencies
     - ``test=reverse``, and ``model/test_model.py`` with other valid orders.
   * - A ready kernel is dispatched when the sequencer is free
     - Dispatch
     - ``tqr_scoreboard`` allows at most 3 cycles from a completion to the
       next dispatch in an 8x8 run.
   * - No update kernel while a panel kernel is ready whose tiles have been present for more than 6 cycles; the order within a class free
     - Dispatch
     - Every bench run with trace on (``test=late`` sends the panel tile
       shortly before a GEQRT and a TSQRT complete; seen to fail on release
       1.3's RTL, on release 1.5's and on the bad inputs of records
       scoreboard-1 and scoreboard-2), the late sweep (seen to fail on
       release 1.4's scoreboard, record review-2), and the chain bench with
       trace on and off, its tile landing before a TSMQR completes (seen to
       fail on release 1.5's RTL, record scoreboard-2). The bench and
       ``tqr_scoreboard`` also hold the design to its own order within a
       class (lowest k, i and j) where no tile arrived since the previous
       dispatch.
   * - Dispatch only once all input tiles have arrived
     - Dispatch
     - Every bench run (dispatch after the last beat of each tile used),
       ``tqr_scoreboard``.
   * - Kernels start as soon as they are ready, while later tiles arrive
     - Dispatch
     - Every bench run with trace on: a kernel whose latest tile arrives
       with the engine idle must be dispatched exactly 6 cycles after that
       tile's last beat (seen to fail in record scoreboard-1). A kernel made
       ready by a completion is bounded by the interface's 1 or 2 cycles,
       which no bench checks.
   * - Binary32 with round to nearest even, subnormal operands as zero,
       flush below 2^-126, infinity from 2^128, the single quiet NaN, signed
       zeros, exact ``neg``
     - Arithmetic
     - ``tqr_fp_add``, ``tqr_fp_mul``, ``tqr_fp_fma`` and ``tqr_fp_sqrt_div``
       against the library on vectors weighted to edge cases. The library
       against exact rational arithmetic in ``tests/unit/test_fp32.py``,
       which is run by hand and not by ``make test``. Every bench run bit
       for bit against the model, with infinities, NaN payloads and
       rounding edge cases in ``test=edge``.
   * - Single-rounded FMA, and an addend of -0 gives the rounded product
     - Arithmetic
     - As above, and ``model/test_model.py`` (addend in the product).
   * - Correctly rounded square root and divide
     - Arithmetic
     - ``tests/unit/test_fp32.py`` (exact quotients, roots bracketed by
       exact squares), ``tqr_fp_sqrt_div``.
   * - Input elements flushed as a tile is written to the banks
     - Arithmetic
     - ``tqr_stream_in`` compares the bank words with the flushed elements.
       ``test=edge`` holds a subnormal element.
   * - No overflow for inputs within [2^-63, 2^58]
     - Range
     - *Open.* No run has elements near 2^58 in a tall matrix. The bound
       rests on the argument given in that section.
   * - ``range``, ``overflow`` and ``underflow`` flags
     - Range
     - ``test=edge`` raises each flag in some matrices and none in others,
       with the status packet compared bit for bit. ``tqr_stream_in`` holds
       ``range`` at 2^58, 2^59, 2^-63, just below 2^-63, a subnormal, NaN
       and infinity.
   * - ``range`` read before the flush, ``underflow`` after it,
       ``overflow`` only where sigma is nonzero
     - Range
     - ``test=edge`` (a lone subnormal raises ``range`` without
       ``underflow``). In ``tqr_scalar`` 16 of the 600 vectors pair a zero
       sigma with an infinite alpha square, and ``overflow`` must stay low.
   * - Zero-sigma path and the beta, tau and scale formulas
     - Reflector generation
     - ``tqr_scalar`` against the library (93 vectors with a zero sigma),
       the fixed cases of ``tests/unit/test_fp32.py``, and ``test=edge``
       (zero column, zero diagonal, zero tiles).
   * - Row mapping, slots, masks, products, pair sum, tree order, scale and
       update, panel column steps, update kernel order
     - Operation sequences
     - Every bench run bit for bit against the model, which follows these
       sequences. ``tqr_slice`` runs all four kernel kinds cycle by cycle
       against a model of eight slices and the tree. ``model/test_model.py``
       checks the tree's summation order.
   * - Tile and reflector bank word maps
     - Banks and word map
     - *Partly.* ``test=tall`` touches every tile position and reflector
       bank word with bit-exact results, and ``tqr_slice`` holds the word
       layout at the partition's ports. The feeders' addresses are internal,
       so another consistent map would pass.
   * - Single-ported macros with read data in the next cycle
     - Banks and word map
     - The bench with the SRAM models of ``tb/models``. Sign-off ``macros``
       holds the models' pins to LEF and Liberty. The models' timing is
       taken as true.
   * - Every partition input goes to a flop and every output comes from one
     - Slice
     - *Open.* No check looks for logic between a partition port and its
       register. Flat timing covers the timing that follows from it.
   * - Control word, operation codes, load tag, operand buffers by the
       parity of r, ``slice_id``
     - Slice
     - ``tqr_slice``, on vectors written from the operation tables for
       every slice number.
   * - Timing at the partition's ports, and ``part_valid`` and
       ``bank_wr_valid`` only in result cycles
     - Slice
     - ``tqr_slice``, cycle by cycle.
   * - The sequencer never writes one row file word twice in a cycle and
       never loads a word in flight
     - Slice
     - *Partly.* Only through the bit-exact results of every bench run. No
       check watches the sequencer's words for either hazard.
   * - Loop of exactly 20 cycles in every kernel, at most 28
     - Reflector loop
     - Every bench run requires a loop of 20 in every trace record. That
       figure is the design's own measurement, and the exact kernel
       latencies confirm it. Sign-off ``goals`` holds the loop to 28.
       ``tqr_slice`` applies w in the cycle of the UPDATE, 20 after its DOT.
   * - Issue cycles D(q) with H = 12, and the panel kernels' timing
     - Update schedule
     - *Partly.* Only through the exact kernel latencies. No check reads
       the issue cycles.
   * - Latencies of 552, 553, 1005 and 1006 cycles plus L_r, with L_r of 2
       or 49
     - Kernel latency
     - Every bench run with trace on compares each record with the table,
       using the model's count of zero-sigma columns (seen to fail in
       record bench-3). ``tqr_scalar`` holds the latencies of 2 and 49.
   * - Dispatch and completion cycles in the trace record
     - Kernel latency
     - ``tqr_scoreboard`` compares both with its sequencer stand-in. The
       bench bounds them by its own cycle count.
   * - A TSMQR in 560 cycles or fewer
     - Kernel latency
     - Sign-off ``goals`` on the bench's figure, and the exact latency above.
   * - Dispatch 6 cycles after the last tile beat, first drain beat 8 cycles
       after completion, packets of 33, 5 and 1 cycles, 1794 cycles for a
       1x1 matrix
     - Kernel latency
     - ``test=onetile`` checks the sum exactly (seen to fail in record
       bench-3), every bench run with trace on checks the 6 cycles to the
       dispatch, and ``tqr_stream_out`` requires one beat a cycle in result
       packets.
   * - Cells at most 1.5 times the limits' planned counts
     - Size
     - Sign-off ``size``.
   * - Partition outline of 140.928 x 40.128 um at 58% starting utilization
     - Floorplan
     - Sign-off ``goals`` and ``record`` on the die area. Floorplan check
       items starting_utilization and utilization. The sides are checked
       through the area alone.
   * - Partition pins on the inner short edge, on M4 and M6, in order
     - Floorplan
     - Floorplan check items pin_side, pin_layers and pin_order.
   * - Strip of 656.640 x 160.512 um, four partitions on each side
     - Floorplan
     - Sign-off ``goals`` and ``record`` on the die area. Floorplan check
       items strip_aspect and partitions.
   * - Channels of 12 um, reflector bank in the middle with 10 um on each
       side
     - Floorplan
     - *Partly.* Floorplan check items channels (no gap over 12 um from the
       partitions through the middle channels) and reflector_bank (within
       1 um of the middle). The inner channels and the 10 um margins are not
       measured.
   * - Bank order and orientation, pins facing the outer channels
     - Floorplan
     - Floorplan check items bank_order_west and bank_order_east.
   * - Banks at y = 38.9 to 122.9 um
     - Floorplan
     - *Open.* Not checked.
   * - Only the buses of slices 2 and 5 cross macros, on M6
     - Floorplan
     - *Open.* Not checked.
   * - Edges: nothing beyond the north, west and east edges or the
       partition's, and only the stated classes beyond the top's south edge
     - Floorplan
     - Edge check of the routed levels' GDS (``make check-final``, seen to
       fail in ``make bad-edges``, record seam-1).
   * - Seam to the next engine in MX
     - Floorplan
     - *Partly.* Seam check (``make seam``): the kit's DRC deck on 66
       windows along the seam against the engine alone, and the supply nets
       that meet, seen to fail in ``make bad-seam`` (record seam-1).
       ``ACTIVE.LUP.1`` is not judged there, and the pair has no LVS.
   * - Boundary budgets of the partition
     - Partition budgets
     - Sign-off ``slack`` on the partition, with the shares in its
       configuration, and flat timing across the hierarchy. The rule that
       each side keeps twice its estimated delay is a design margin that no
       check measures.
   * - Budgets counted from the mean clock arrival
     - Partition budgets
     - Sign-off ``clocks`` at both levels, and the clock report with the
       partitions linked into the top (port registers within 5% of the
       period from their mean).
   * - Partition supply pins on M7 and no signal above M6
     - Power
     - Floorplan check item supply_pins, sign-off ``routing``. The rail and
       strap layers are not checked.
   * - Top mesh on M8 and M9 joined to the partitions and SRAMs, signals up
       to M7
     - Power
     - Sign-off ``grid`` and ``routing``.
   * - Static drop within 2% at the top and 1% in a partition, with the
       stated bank and partition power
     - Power
     - Sign-off ``ir`` and ``power``, which counts each partition with the
       power of its own run and the banks at 5 and 3 mW. The bump pitch and
       pad size set the supply points and are not checked.
   * - SLVT cells at most 25% of each level
     - Power
     - Floorplan check item slvt_share, placed and routed.
   * - One clock, 900 MHz in the functional mode and 100 MHz in scan shift
     - Clocking and reset
     - Sign-off ``slack`` and ``sdc`` in both modes at SS, TT and FF, and
       ``crossings``.
   * - Partition trees of their own, top balanced to their latency
     - Clocking and reset
     - Sign-off ``clocks``, the clock report and flat timing.
   * - SRAM clock pins on the top's register tree
     - Clocking and reset
     - *Partly.* Sign-off ``slack`` times the SRAM paths with typical
       views. No check compares the SRAMs' clock arrival with the
       registers'.
   * - Synchronous active-low reset, registered at the pin, minimum of 4
       cycles
     - Clocking and reset
     - ``test=reset_in`` and ``test=reset_power`` (4-cycle resets),
       ``test=reset_kernel`` and ``test=reset_out``, the four-state reset
       simulation on the RTL and the final netlists, and the unit benches of
       the stream ports and the scoreboard.
   * - ``s_axis_tready`` and ``m_axis_tvalid`` fall one cycle after
       ``rst_n`` is sampled low
     - Clocking and reset
     - Every bench run holds both ports closed from the cycle after the
       first low sample. ``tqr_stream_out``.
   * - Full scan with mux-D flops, two chains in each partition and 24 at
       the top
     - Test
     - Floorplan check items scan_flops, scan_chains, scan_coverage and
       scan_length. The scan flush of both routed levels.
   * - Clock gates with their test enable on ``scan_en``
     - Test
     - The scan flush, which shifts every chain from a random state and
       fails where a gate stops its flops.
   * - Ports and their widths
     - Ports (interface)
     - Every bench run drives and compares all bits of both stream ports.
       The scan flush uses every scan input and output.
   * - ``m_axis_tvalid`` held and the beat unchanged while it waits
     - Ports (interface)
     - Every bench run, ``tqr_stream_out``.
   * - Configuration and tile packets, element order, ``tlast`` only on
       the last beat
     - Input packets (interface)
     - Every bench run, on packets written by the model.
       ``model/test_model.py`` round-trips the packet encoders and decoders.
       ``test=errors`` (short and long packets).
   * - Result, tau, trace, error and status packet layouts
     - Output packets (interface)
     - Every bench run compares result, tau and status packets bit for bit,
       with the status packet's cycle field held between its matrix's last
       input beat and its own acceptance. Error records are compared but
       for their cycle. Trace records are checked as in the rows above.
   * - Error found 0 to 2 cycles after its beat is accepted
     - Output packets (interface)
     - ``test=errors``.
   * - Cycle counter cleared by reset, 0 in the first open cycle, 32 bits
     - Output packets (interface)
     - ``tqr_scoreboard`` compares the count in every cycle from cycle 4.
       The bench holds the stamps to its own count. *Open:* the 32-bit wrap
       is never reached, as it takes 2^32 cycles.
   * - Idle, loading, factoring and draining, drain in index order with tau
       packets and the status packet last
     - Matrix life cycle (interface)
     - Every bench run fails a beat accepted while factoring, and compares
       the drain in order. ``test=errors`` sends a tile while idle.
   * - A configuration during loading is an error with code 8, and the
       matrix goes on loading; one in states 3 and 4 waits until the status
       packet has been accepted
     - Matrix life cycle (interface)
     - ``test=errors +busy`` (release 1.2), at the start, middle and end of
       loading, back to back, behind a full record slot, in states 3 and 4,
       with a reset at each. Release 1.1's RTL fails it with no
       ``s_axis_tready`` within 64 cycles of the offer
       (``make bad-bench-busy``).
   * - Trace records when enabled, records between packets, a queue of
       four behind the waiting record, no dispatch while it is full
     - Matrix life cycle (interface)
     - Every bench run fails a record from a matrix with trace off, a record
       inside a packet and a dispatch while the queue is full. ``test=tall``
       must see a dispatch wait (seen to fail on RTL that ignores the
       queue, record bench-3). ``tqr_stream_out`` and ``tqr_scoreboard``.
   * - Error codes 1 to 7, packet dropped through ``tlast``, incomplete tile
       sent again
     - Errors (interface)
     - ``test=errors`` (every code with recovery, and two bad packets back
       to back). ``tqr_stream_in`` (every code).
   * - Code 8, and the order 2, 7, 8 for a configuration
     - Errors (interface)
     - ``test=errors +busy`` (release 1.2): malformed configurations during
       loading give codes 2 and 7.
   * - A bad beat waits while the record slot is full, and records not
       yet sent are lost at a reset
     - Output packets, Reset (interface)
     - *Partly.* ``test=errors +busy`` holds ``m_axis_tready`` low until
       the port stops, and fails a record found late unless the record
       ahead of it waited and no beat went in meanwhile. It allows for
       records lost to a reset but does not check that none of them is
       sent later.
   * - Kernel access wins over a stream word, which waits, and
       ``s_axis_tready`` falls only with a full input buffer
     - Requests that meet (interface)
     - *Partly.* ``tqr_stream_in`` holds each bank write until it is taken,
       and bench results stay bit-exact while kernels run during loading.
       No check shows when ``s_axis_tready`` falls.
   * - Trace records in dispatch order
     - Requests that meet (interface)
     - Every bench run (completions rise, one kernel at a time).
   * - A beat taken in the first low cycle is dropped, a cut packet ends
       without ``tlast``, the ports reopen in cycle 4 with the engine idle
       and no tile present
     - Reset (interface)
     - ``test=reset_in``, ``test=reset_out``, ``test=reset_kernel`` and
       ``test=reset_power``. ``tqr_stream_out`` (a cut packet without
       ``tlast``) and ``tqr_scoreboard`` (state and count in cycle 4).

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
- at the top, a stuck address bit 7 of the reflector bank. ``test=upper``
  puts tile 32's tau values through the upper half of the bank and fails
  under this mutant (tau packet (0,0) carries tile 32's values), on a copy
  of the RTL made by ``tests/bad_inputs/stick_tau_address.py``, and
  sign-off's mutant check catches it (record bench-4). ``test=tall`` also
  fails under it and stays the long run;
- in the review draws of sign-off's mutant check with ``--seed 2``
  (review-1), a stale top-tile count in the scoreboard's ranking (top 6),
  a dispatch into a full output buffer (top 27) and two faults in the FMA's
  count of the addend's trailing zeros (top 24, partition 11). The bench
  now checks the dispatch priority, ``test=upper`` fills the trace queue,
  and ``test=edge`` has a matrix whose FMAs round a tie on the addend's
  sticky bit alone. Each new check fails on a copy of the RTL with the
  mutation made by hand (record bench-5). The seed-3 draw's FMA and scale
  multiplier survivors (top 24, 25 and 30) are killed the same way by a
  second such matrix (record bench-6).

Four survivors of the top's and the partition's default draws have no
test that reaches them. Each was put to a proof on its unit, a miter of the
design and the mutated copy from one arbitrary shared state, with every
reset held for the specification's minimum of 4 cycles, ``scan_en`` low and
all other inputs free (run formal-1, ``make formal``):

- mutant 106 at the top (105 in the draws of releases 1.2 to 1.5, 106
  before), a lost reset on the slice control's operation delay line, is
  proved to change no output of the partition (proof m105);
- mutant 101 at the top (100 in the draws of releases 1.3 to 1.5), a valid
  flag raised on idle panel words, is
  proved on the sequencer to differ only in a control valid with operation
  code 0, and on the partition to change no output with such a valid
  (proofs m100_sequencer and m100_slice). That
  the sequencer's valid reaches the partitions unchanged rests on a
  reading of the top's wiring;
- mutant 98 in the partition's run, a lost reset on the partial-sum valid
  line, reaches the partition's partial port. A proof shows that it only
  adds a partial valid during a reset and in the 5 cycles after it, with
  the data equal wherever the design's valid is high. That the tree
  ignores these valids is unproved, so it stays a survivor;
- mutant 90 in the partition's run, the operand registers loading on a tag
  without its valid flag, stays undecided (no difference in 12 cycles of
  bounded search within 300 s). It loads a register when a reset falls one
  cycle after a tag-7 word, or from the tag register's power-up value, and
  is hidden only if every kernel loads its operand registers before
  reading them, which is unproved.

The arrival check's test that the matrix is active, a survivor of the
draws of releases 1.4 and 1.5 (106), is not in the present draw, and no
input reaches it: in a cycle outside the active state the scoreboard is
idle or draining, its restart branch clears the choice before an offer is
read, and a tile lands only while a matrix loads. This rests on a reading
of the input port and the scoreboard; no proof was run.

Each proof was seen to end in a counterexample on a bad input
(``make bad-formal``). With release 1.2's input port in the RTL, the
default draw numbers the delay line's survivor 105, and the four proofs
passed again on these sources (``make formal``, 4 to 78 s each). The
equivalence checker was tried on mutant 106 of release 1.1 in
its sequential mode and gave no answer within 300 s.

The review draws with other seeds (review-1, bench-5) left these survivors
with no test. The reasons below come from a reading of the RTL that no tool
has proved:

- top 1 (seed 2): a constant bit of the FMA's leading-zero count at the node
  over magnitude bits 1:0. It changes the count only when the magnitude is
  zero, and such a sum always ends as an exact zero or a special value,
  which does not use the count;
- top 8 (seed 2): the input unit's flush test of element 3 of a beat never
  true. Every stored element passes through an FMA or adder, which takes a
  subnormal as a zero of the same sign, before it is drained, and the
  slice's raw nonzero flag reads column 0 only;
- top 97 (seed 2): a longer reflector-bank read window in update kernels.
  They read the same reflector words again, only panel kernels write that
  bank, and drains never overlap a kernel;
- top 19 and 99 (seed 2) and partition 98 (seed 2): a slice's reset lost or
  its control delay line reset to ones. The slice's valid registers copy the
  top's control words, which the top clears first, and the pipelines empty
  within 8 cycles into the row file, which every kernel loads again, or
  into the tree, which needs a token. A reset is followed by at least 8
  closed cycles and a whole tile packet;
- partition 108 (seed 2): a store decoded without its valid flag. The
  slice loads the operation code and its valid together, and the idle code
  is 0;
- top 4, 18, 29, 96 and 106 (seed 3): the drain's tau-packet count with
  bit 2 stuck at 1 (4), which only bounds j where j <= i already does; two
  update-schedule stores swapped while their data is final (18); the NaN
  test of an FMA's operand a (29), whose NaN always reaches the result
  through sigma, tau or alpha_sq as well; the drain's tile row cleared on
  the way to the status beat (96), which the next drain clears again
  before it is read; and the column count loaded from a bad configuration
  (106), which the next valid configuration replaces before any tile is
  checked against it. The other three survivors of that draw (24, 25 and
  30) are killed by a second sticky-tie matrix in ``test=edge``, so the
  draw now catches 27 of 30 (record bench-6).

Other gaps:

- The interface's bound of 4 cycles from a completion to the next dispatch
  rests on stream writes waiting on a bank at most until 2 cycles before a
  completion cycle. A probe in a scratch copy of the chain bench (not
  committed) saw that for all four kernel kinds; no proof backs it, and
  the chain bench checks the bound in its own matrices only. The chain
  bench reads the engine's internal dispatch and completion signals, so it
  runs on the RTL only.
- The dispatch hold while an offer waits for the tile's last word
  (``offer_late``) mattered in no engine-level run: with it removed, the
  chain bench, the late sweep and a scratch stress bench of 360 matrices
  still passed (record review-3). By a reading of the same write bound, a
  last word waits past the dispatch after a completion only for a tile that
  landed too late for the rule to apply; no proof backs it. Only the
  scoreboard's directed landing test fails without the hold.

- The RTL runs in the project's simulator and in sign-off's, which both
  follow what a called function reads. A fault that only an event-driven
  simulator of the IEEE 1800 kind shows was found in the scoreboard by a
  scratch run (record review-2); no other unit was run there.

- The bench's runs miss sign-off's 40 s for all runs together. With
  ``test=late``, which stands in for ``test=onetile``'s 0.3 s, the twelve
  runs took 40 s to 47 s in the top's runs of record scoreboard-1, and
  52 s to 58 s in the top's runs of records scoreboard-2 and release-1.6, after the
  case gained eight 3x2 matrices; sign-off notes that gate runs and
  mutants slow down. The case's matrices are what the panel check needs. Before it the runs took
  25.1 s to 32.7 s in all in the top's bench check,
  depending on the load of the machine (records bench-5 and bench-6), 27.8 s
  in the top's run of make-signoff-4 and 29.9 s in the partition's, and
  16.9 s and 21.1 s in release-1.1, and 25.5 s (the ECO'd top, with the
  busy phase) and 18.0 s in release-1.2, against 40 s. At the highest load
  seen the margin is 7 s.
- The seam check does not judge ``ACTIVE.LUP.1``, which looks 30 um for a
  tap and marks most windows of the engine alone and of the pair alike, and
  the pair of engines has no LVS. Sign-off's ``drc`` gives no window
  places, so its windows at partition edges cannot be counted (record
  seam-1, *Yser-TQR integration notes*, Outline and abutment).
- The review's run with the loop padded to 28 cycles does not exist. The
  slice reads a row file value 8 cycles after its update, so the loop can
  grow to 24 at most at the full update rate, and only with a new issue
  order (specification, Reflector loop). Placement needed none of the
  reserve, so no padded build was made. A tile size of 8 is not built.

Gaps of the 1000 MHz grade:

- The partition's port shares do not add up with the top-side delays of the
  routed tops (up to 800 ps for the far groups), so a partition that used
  its allowed inside time would pass its own sign-off and fail flat timing.
  Flat timing at both periods runs on every layout and is the check that
  the two sides fit (design review G3).
- The top's own clock skew is 68.6 ps at SS in release-1.3, against the
  tree builder's bound of 30 ps (design review G5). The tree's level-1 to level-2 paths pay for
  it and still meet 1.000 ns.
- The two handshake restructures keep the cycle behaviour by the bench's
  runs, the unit benches and the mutant draw. No sequential equivalence
  proof between the old and new stream units was run.

Gaps of release 1.2's change:

- The interface gives no bound for taking a waiting configuration after
  the status packet, and none for the time a record takes to leave. The
  bench allows 64 cycles for each, which are its own bounds; the
  runs measured 3 cycles for the first.

