Yser-TQR design review
======================

The plan was reviewed twice by reading it against the requirements. The first
review worked ordinary operation, limits and budgets through it. The second
worked five further cases. Later changes got the same review: the input
port's change of release 1.2 and the 1000 MHz grade. The table keeps each failing case, the fix taken
into the specification, and the test or run that covers it. Bench runs are
named by their plusargs (``test=workload``), and flow runs by their make
target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a TSMQR the updates of reflector k for columns 6 to 15 issue after the dot products of reflector k+1 have begun, so with two operand registers either the wrong reflector is used or each round stretches to 36 to 53 cycles
     - serious
     - Four reflector operand registers, two per row, indexed by the parity of r, loaded while the other pair is in use; the 16 tau values of the kernel are held in registers
     - ``test=workload`` and ``test=dense``: TSMQRs whose reflector elements all differ, bit-exact, with the update time checked against the kernel latency table. The run with the loop padded to 28 is not built, because the slice allows a loop of at most 24 at the full update rate (see R9)
   * - R2
     - At a tile size of 8 a reflector round is 16 issue cycles against a loop of 25 to 33, so updates take about twice 2T^2
     - serious
     - The tile size stays at 16, so the interleaving schedule that 8 would need is not built
     - Not needed while the tile size is 16
   * - R3
     - Loop and update figures taken from the design's own counters let a wrong stamp pass
     - serious
     - The specification states the exact loop (20) and each kernel's latency, and the bench checks equality, checks every stamp against its own cycle count and times a one-tile factorization at the ports
     - ``test=onetile`` and the trace checks of every run
   * - R4
     - With a pipelined reset the ports keep handshaking for D cycles after reset and are unknown in the first cycle after it
     - serious
     - Both handshake outputs gated by the reset pin register, ports reopen D + 1 cycles after release, minimum reset D + 1
     - ``test=reset_power``, ``test=reset_in``, ``test=reset_out``, ``test=reset_kernel`` and the four-state simulation of the power-up reset
   * - R5
     - A zero column gives tau = -2/0 and NaN everywhere, a tiny matrix flushes its squares, and no NaN encoding was fixed
     - serious
     - Reflectors as xLARFG generates them (tau = 0 when sigma is zero), beta = -copysign(norm, alpha), one quiet NaN, a stated input range with flags outside it
     - ``test=edge``
   * - R6
     - The outer banks stood with their pinless backs to slices 1 and 2, whose buses needed more M6 tracks than exist over the macros
     - serious
     - Bank order of the plan's floorplan table, so only the bus of slice 2 (and 5) crosses macros
     - The top's first global route over the partition abstracts (overflow and M6 use over banks 1 and 6), and the floorplan check on macro order and orientation
   * - R7
     - In the panel kernels the column's scaling waited for the tree, a square root and a divide inside the loop
     - serious
     - The column is scaled before its trailing dot products are issued, so square root and divide never stand in the loop
     - ``test=workload``: GEQRT and TSQRT trace records with a loop of exactly 20, bit-exact
   * - R8
     - One feed point per bump left the top above its 2% share of the static drop
     - serious
     - Feed points along the M9 straps under each bump's 16 um pad
     - Sign-off IR of the top at the workload's power: 1.17% (signoff-top-6)
   * - R9
     - Strict alternation of dot and update cycles needs an odd loop, and the head was counted short
     - minor
     - Groups of four dots and four updates for the loop of 20, and the head counted in the latency table. The plan's claim that the groups also fit 28 does not hold for this slice: a row file value is readable 8 cycles after its update, so the next reflector's dot product, 32 cycles after the first, allows a loop of 24 at most, and 24 would need groups of eight
     - As R1
   * - R10
     - The size ceiling in the limits is twice the plan
     - minor
     - None in the limits. The tile size and the cell count reported from synthesis hold the plan's size
     - Cell counts in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A panel kernel with an unscaled column needs one value for the top element and another for the rest, but the broadcast carries one
     - serious
     - The scale is broadcast first and the slices scale column r (SCALE), beta is written (BETA), and only then are the trailing dot products issued with tau alone
     - ``test=workload`` and ``test=edge`` (GEQRT and TSQRT bit-exact)
   * - S2
     - With tile (1,1) arriving last, readiness by tile state alone runs TSMQR with reflectors (2,0) before the one with (1,0), which gives a different R
     - serious
     - Per-tile kernel counters in the dependency rules, which fix the order of every kernel on one tile
     - ``test=reverse`` (tiles in reverse order, and tile (1,1) held back until the engine has run every kernel it can without it)
   * - S3
     - The top's IR analysis counts the SRAMs but not the partitions' current
     - serious
     - Each partition instance is loaded with its own workload power in the top's analysis, and a partition with no power fails the run
     - Sign-off IR of the top with each partition at its own workload power: 1.17% (signoff-top-6)
   * - S4
     - Sixteen elements of 2^63 overflow the norm, and tiny trailing elements flush to a zero norm, both without a flag
     - serious
     - Upper range limit 2^58 from the sum of 1,024 squares, and the ``overflow`` and ``underflow`` flags raised from each computed norm
     - ``test=edge``
   * - S5
     - A new matrix's tiles could overwrite results that have not left
     - serious
     - A configuration waits until the previous matrix has left, with ``s_axis_tready`` low meanwhile
     - ``test=backpressure`` (output stalled while the next configuration waits)

Configuration while loading
---------------------------

Release 1.2 changes the input port's life cycle by an ECO on release 1.1's
routed top. Its failing case is kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A matrix of 2 x 1 tiles gets its configuration and tile (0,0), and the host sends the next configuration before tile (1,0). Release 1.1 holds that configuration on the port with ``s_axis_tready`` low, tile (1,0) can no longer arrive, and the NoC router port that feeds the engine stays stalled, with whatever it queued behind the beat, until the engine is reset
     - serious
     - In state 2 a configuration is an error with code 8 (``busy``): it is accepted and dropped, an error record is sent, and the matrix goes on loading. In states 3 and 4 it still waits, which ends once the status packet has been accepted
     - ``test=errors +busy`` (configurations at the start, middle and end of loading, back to back, behind a full record slot and in states 3 and 4, a reset at each); release 1.1's RTL fails it (``make bad-bench-busy``)

The 1000 MHz grade
------------------

The grade's timing plan (*Yser-TQR engine specification*, Speed grades) was
reviewed against the requirements and the release 1.2 layouts timed at
1.000 ns, by working each path class, the threshold cap, the clock tree
and the boundary budgets at SS and FF through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The requirements give both stream ports 440 ps. The constraints gave the ready inputs and outputs the 40% of the other ports, 444 ps at 1.111 ns but 400 ps at 1.000 ns, so ``m_axis_tready`` into ``out_valid`` was timed 40 ps short of the router's figure (-22.9 ps at 400 ps, -62.9 ps at 440 ps on release 1.2's top)
     - serious
     - ``m_axis_tready`` and ``s_axis_tready`` take the larger of 440 ps and 40% of the period. The output stage picks its next word as if it were free, and ``m_axis_tready`` only decides at the register whether it loads
     - Sign-off ``sdc`` and ``slack`` of ``tqr_engine_1000`` and ``tqr_engine`` (run grade-2), the bench and unit benches on the restructured output stage
   * - G2
     - ``u_reduce.bcast_east_data[14]`` into ``u_slice[4]/bcast_data[14]`` misses by 17.5 ps at 1.000 ns on release 1.2's top, whose broadcast registers stand at the middle column's south edge, 771 ps from the partition pin; the plan gave no fix, and a stage here would change the loop
     - serious
     - No stage is added. On the grade's layouts, placed and repaired at 1.000 ns, no partition input comes within 30 ps of failing (path classes of run grade-2), and flat timing at both periods judges the whole path on every layout
     - Path classes and flat timing of run grade-2
   * - G3
     - The partition's port shares assume 91 to 243 ps of top-side delay; release 1.2's top measures 693 to 800 ps for ``ctl_refl``, ``bcast_data`` and ``bank_wr_valid``, so a partition that used its allowed inside time would pass its own sign-off and fail flat
     - moderate
     - None in this release. At 80% outside, the routed 1000 MHz partition misses its own budgets by up to 199 ps (``part_data[24]``), so tightening the shares needs a partition floorplan that holds the port registers at the inner edge. Until then, flat timing at both periods is the check that the two sides fit, and it runs on every layout
     - Flat timing of run grade-2 and of each release run
   * - G4
     - The plan put the stream inputs over +50 ps, but ``s_axis_tvalid`` into ``u_stream_in.buffer_data`` reads -26.1 ps on release 1.2's top: the valid enables all 512 skid-buffer flops, behind five hold buffers
     - moderate
     - The skid buffer's free slot takes the port's data whenever the port is ready, so ``s_axis_tvalid`` reaches only the counters
     - Bench, unit benches and path classes of run grade-2
   * - G5
     - Insertion delay is derated by 5% on the non-common clock path, and the top's 82 ps of skew costs the tree's level-1 to level-2 path 88.5 ps; the plan said the tree costs no cycle time
     - moderate
     - The plan now counts the derated non-common insertion in each class. The tree builder's 30 ps bound stays, and the top's own skew is tracked in every run (clock report)
     - Clock report of each release run
   * - G6
     - The class table hid other starts: 19 of the 23 failing ``u_stream_out`` endpoints start at a partition's ``bank_wr_valid``, one ``u_stream_in`` endpoint runs through the busy check, and 15 tree endpoints lie inside level 1, where the planned retiming would add logic
     - moderate
     - The retiming fallback is dropped. Each run's path classes name their worst start, and every class is judged again on the grade's layouts
     - Path classes of runs grade-1 and grade-2
   * - G7
     - Decoding the reflector select a cycle earlier would put logic between ``ctl_refl`` and its first register, on a boundary path that already misses by 22.2 ps
     - moderate
     - Dropped. The routed 1000 MHz partition meets this class at +45 ps without it
     - Run grade-1
   * - G8
     - The plan said the flow stops at 20% SLVT, but both levels' settings held 25%
     - minor
     - Both settings now hold 20%
     - Floorplan check of each release run
   * - G9
     - The plan said flops and hold buffers stay LVT; release 1.2's top has 10,550 RVT flops and 11,833 RVT hold buffers, and only its clock buffers are LVT
     - minor
     - The plan states the real mix. Hold buffers stay RVT, since faster ones would need more of them at FF
     - Floorplan check (SLVT share)
   * - G10
     - The budget table had the clock terms of the port paths reversed: an early capture clock costs an input path, and a late launch clock costs an output path
     - minor
     - Corrected
     - None needed
   * - G11
     - The partition cannot keep both its 58% starting utilization and its outline: the 1000 MHz synthesis is 2.3% larger, so 58% would need 5,752 um2 of die against the 5,656 um2 goal, and the flow as it stood grew the die (run grade-1)
     - moderate
     - The outline wins, since the chip's column is fixed. The settings give the frozen outline, and the cells with scan flops start at 58.8% of its core
     - Sign-off ``goals`` (die area) and the floorplan check's ``outline`` item
   * - G12
     - Sign-off's drop analysis adds each SRAM's allowance to the power of its own model, so a tile bank counts about 8.4 mW at 1000 MHz, not 5.56 mW
     - minor
     - None needed: the analysis is stricter than the requirement, and the drop still meets 2%
     - Sign-off ``ir`` of ``tqr_engine_1000``

The arrival check
-----------------

The scoreboard's arrival check of release 1.4 went to an independent
review after that release, with the requirements, the specification, the
interface and the change (record review-2). Two faults were shown, and
both are fixed on the main line. No fault was shown in the row and column
split for shapes from 1x64 to 64x1, the counter reads during a running
kernel, the scan hold, the tie order or the reset, in about 200 scratch
matrices with random arrival phases and in hand traces of arrivals that
meet a dispatch, a completion or a configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The counter reads were continuous assigns calling a function that reads the running kernel's fields and the counters. In an event-driven simulator that follows IEEE 1800 to the letter, the corner tile's count stayed unknown from time 0 and a read went stale after a dispatch: a 2x1 matrix dispatched GEQRT(0) twice and TSQRT(1,0) about 500 cycles late. Synthesis and the project's simulator read the intended logic
     - serious for the hand-off RTL, none in the netlist
     - The reads stand in ``always_comb`` blocks. The synthesized netlists of both levels are byte for byte unchanged
     - The same 2x1 case in that simulator (record review-2)
   * - A2
     - With trace on, a held tile whose last word waits two cycles for a bank behind GEQRT(0)'s final writes raises ``tile_valid`` in GEQRT(0)'s completion cycle. Its offer then meets the dispatch of the choice two cycles later, the dispatch restarts the choice, and TSQRT(1,0) waits 554 cycles behind UNMQR(0,1) although its tile had been present for 7
     - serious
     - The dispatch waits one cycle for an offer
     - ``tests/bench/late_sweep.sh`` in ``make test-long``, which fails on the old scoreboard at 10 cycles (record review-2)

The fix of A2 held the dispatch only in the offer's own cycle, so a last
word that waited 3 cycles or more still put the offer behind the dispatch.
The arrival check now starts from the input port's report of the tile's
last beat and holds the dispatch until the offer (*Yser-TQR engine
specification*, Dispatch; record scoreboard-2).

A review of that change after release 1.6 showed no fault in the RTL. Its
findings on the tests were answered with two directed tests of the landing
report (record review-3).
