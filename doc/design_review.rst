Yser-TQR design review
======================

The plan was reviewed twice by reading it against the requirements. The first
review worked ordinary operation, limits and budgets through it. The second
worked five further cases. The table keeps each failing case, the fix taken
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
