Yser-TQR engine specification
=============================

Yser-TQR factors a matrix of up to 64 resident 16x16 FP32 tiles by the tiled
Householder method. Tiles and configuration packets arrive on a 256-bit
AXI4-Stream port, and the factored tiles (R above the diagonal, reflectors
below), the reflector scalars, kernel trace records and status leave on a
second one. The chip carries 32 engines. Each is a 4:1 strip between the NoC
router row (north) and the next engine (south), built on ASAP7 at 900 MHz
(1.111 ns) as eight identical row-slice partitions (``tqr_slice``) and a top
level (``tqr_engine``) with nine SRAM macros.

The Householder step is Algorithm 1 of "Enhancing Performance of Tall-Skinny
QR Factorization using FPGAs". The tile kernels follow "Tile QR Factorization
with Parallel Panel Processing for Multicore Architectures". The ports,
packets and error outcomes are given in the interface document
(*Yser-TQR interface*), and the findings of the plan's review in *Yser-TQR
design review*.

Kernels
-------

The engine runs four kernels. Every kernel uses all eight slices, so kernels
run one at a time.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Tiles
     - Work
   * - GEQRT(k)
     - (k,k)
     - Triangularizes the diagonal tile into R and 16 reflectors V with their tau values
   * - TSQRT(i,k)
     - (k,k), (i,k), i > k
     - Triangularizes R(k,k) stacked on tile (i,k). V goes into (i,k), R back into (k,k)
   * - UNMQR(k,j)
     - (k,k), (k,j), j > k
     - Applies the reflectors of (k,k) to tile (k,j)
   * - TSMQR(i,k,j)
     - (i,k), (k,j), (i,j)
     - Applies the reflectors of (i,k) to the tile pair (k,j) over (i,j)

A matrix has M tile rows and N tile columns, with M*N at most 64. The
factorization has K = min(M, N) steps. Step k runs GEQRT(k), UNMQR(k,j) for
every j > k, TSQRT(i,k) for every i > k and TSMQR(i,k,j) for every i > k and
j > k.

Dependencies
~~~~~~~~~~~~

Each tile has a counter c(i,j) of the kernels that have modified it, cleared
when the tile arrives. A kernel is ready when its tiles are present and:

.. list-table::
   :header-rows: 1

   * - Kernel
     - Ready when
     - Counters incremented at completion
   * - GEQRT(k)
     - c(k,k) = k
     - c(k,k)
   * - UNMQR(k,j)
     - c(k,j) = k and c(k,k) > k
     - c(k,j)
   * - TSQRT(i,k)
     - c(i,k) = k and c(k,k) = i
     - c(k,k), c(i,k)
   * - TSMQR(i,k,j)
     - c(i,j) = k, c(i,k) = k + 1 and c(k,j) = i
     - c(k,j), c(i,j)

These conditions fix the order of every kernel that modifies one tile: the
TSQRTs of a column run in ascending i, TSMQR(i,k,j) follows TSMQR(i-1,k,j)
(or UNMQR(k,j) when i = k+1), and each tile sees its step-k update before its
step-k+1 one. The results are therefore the same bits in whatever order tiles
arrive, and the reference model computes them without the dispatch order.

Dispatch
~~~~~~~~

The scoreboard dispatches one ready kernel whenever the sequencer is free.
Panel kernels (GEQRT, TSQRT) come first, because each column's chain of
square root and divide is serial and the update kernels of the column wait on
it. An update kernel is never dispatched while a panel kernel is ready whose
tiles have all been present for more than 6 cycles. Within a class the order
is free. A kernel is dispatched only once all of its input tiles have
arrived. Kernels start as soon as they are ready, while later tiles are still
arriving.

A tile counts as present from the cycle in which its last beat is accepted,
also while its last word waits for a bank behind a running kernel. The input
port reports that beat to the scoreboard in the next cycle, and the
scoreboard's arrival check reads the tile's first kernel from then on. Its
offer joins the choice 4 cycles after the report, or 2 cycles after the
tile's last word is written if that is later, and from the first of these
cycles until the offer no kernel is dispatched while the arriving one is
ready. A kernel thus reads a tile only once its last word is in the bank.

Arithmetic
----------

The engine uses IEEE 754 binary32 with round to nearest even and these
rules:

- A subnormal operand is taken as a zero of the same sign. A result is
  rounded to 24 bits with an unbounded exponent, then flushed to a zero of
  the exact result's sign if its magnitude is below 2^-126, or taken as an
  infinity if it is 2^128 or more.
- Every NaN result is the quiet NaN 0x7FC00000. Invalid operations (inf*0,
  inf-inf, 0/0, inf/inf, square root of a negative nonzero number) give it.
- FMA is single-rounded. An FMA whose addend is -0 (0x80000000) is a rounded
  product, and the design uses it so.
- Square root and divide are correctly rounded.
- Input elements are flushed (subnormal to signed zero) when a tile is
  written into the banks, so stored values are never subnormal.

The functions ``fma``, ``add``, ``mul``, ``div``, ``sqrt`` and ``reflector``
of the reference model's floating-point library are the definition of each
operation below. ``neg(x)`` inverts the sign bit exactly.

Range
~~~~~

Inputs whose magnitudes lie in [2^-63, 2^58], or are zero, give a
factorization with no overflow. The upper limit keeps the sum of 1,024
squares (64 tile rows of 16) below 2^127. Outside the range the result is
still defined, bit for bit, by the operation sequences below, and the status
packet reports it:

.. list-table::
   :header-rows: 1

   * - Flag
     - Raised when
   * - ``range``
     - An accepted tile holds an element that is infinite, NaN, nonzero below 2^-63 (subnormals included) or above 2^58 in magnitude
   * - ``overflow``
     - A reflector's norm squared (``norm2`` in ``reflector``) is infinite
   * - ``underflow``
     - A reflector's sum of squares is zero while an element under it is nonzero

The ``range`` test reads each element as it arrives, before the flush, and
counts zeros, 2^-63 and 2^58 as in range. The ``underflow`` test reads the
stored (flushed) elements, so a column of subnormal inputs raises ``range``
alone. ``overflow`` is tested only where sigma is nonzero.

Reflector generation
~~~~~~~~~~~~~~~~~~~~

A reflector is generated from alpha (the diagonal element), sigma (the sum of
squares of the elements below it, from the tree) and alpha_sq (alpha*alpha
rounded, from the tree):

- If sigma is +0 or -0, beta = alpha, tau = +0 and scale = +1.0. No square
  root or divide is done, and the column keeps its values, as in xLARFG. The
  steps of the panel column below still run: scaling by 1.0 changes no
  stored value but a NaN's payload, and the trailing updates subtract
  mul(+0, S), which can turn a -0 into +0 and gives NaN where S is infinite.
- Otherwise norm2 = add(alpha_sq, sigma), norm = sqrt(norm2), beta is norm
  with its sign bit set to the inverse of alpha's (so alpha = +0 gives a
  negative beta, and a NaN norm gives beta = 0x7FC00000),
  d = add(beta, neg(alpha)), tau = div(d, beta) and scale = div(-1.0, d).

Operation sequences
-------------------

Slice s holds rows 2s and 2s+1 of each tile that a kernel uses. A row's
global index within the tile is g = 2s + p, where p is the slice's pipeline
(0 or 1). In a kernel the row file holds two tile slots:

.. list-table::
   :header-rows: 1

   * - Kernel
     - Slot 0 (top)
     - Slot 1 (bottom)
     - Reflectors
   * - GEQRT(k)
     - unused
     - (k,k)
     - column r of slot 1, generated in the kernel
   * - TSQRT(i,k)
     - (k,k)
     - (i,k)
     - column r of slot 1, generated in the kernel
   * - UNMQR(k,j)
     - unused
     - (k,j)
     - tile (k,k), below its diagonal
   * - TSMQR(i,k,j)
     - (k,j)
     - (i,j)
     - tile (i,k), all rows

Write X for slot 1, A for slot 0 and v(g, r) for the reflector element of row
g. In single-tile kernels (GEQRT, UNMQR) the reflector has an implied 1 on
the diagonal: v(r, r) = 1.0 and rows g < r are masked. A masked row
contributes -0 to its pair adder and is never written. In two-tile kernels
(TSQRT, TSMQR) no row is masked and the top element of the reflector is the
1 in row r of slot 0.

Applying reflector r to column c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Products. Pipeline p computes x_p = fma(v(g,r), X[g][c], e_p), where the
   addend e_p is A[r][c] for the pipeline with g = r in a two-tile kernel,
   and -0 otherwise.
2. Pair. Slice s sends y_s = add(x_0, x_1).
3. Tree. The sum is S = add(add(add(y_0, y_1), add(y_2, y_3)),
   add(add(y_4, y_5), add(y_6, y_7))).
4. Scale. w = mul(tau_r, S), broadcast to every slice.
5. Update. Every unmasked row computes X[g][c] = fma(neg(v(g,r)), w,
   X[g][c]). In a two-tile kernel the slice that owns row r also computes
   A[r][c] = add(A[r][c], neg(w)).

For g = r in a single-tile kernel step 5 gives fma(-1.0, w, X[r][c]), a
single-rounded X - w.

Panel column r
~~~~~~~~~~~~~~

GEQRT and TSQRT reduce the columns r = 0 to 15 in turn. The element under
reduction is alpha = X[r][r] in GEQRT and A[r][r] in TSQRT. The reduced
elements are X[g][r] for g > r in GEQRT and for every g in TSQRT.

1. Norm. Each slice sends the pair sum of fma(x, x, -0) over its reduced
   elements of column r (masked rows give -0), summed by the tree in the
   order above: sigma. Alongside, each slice flags whether any of its
   reduced elements is nonzero.
2. Alpha. The slice that owns row r sends fma(alpha, alpha, -0) from one
   pipeline and -0 from the other, so the tree gives alpha_sq. It then sends
   fma(alpha, 1.0, -0), which gives alpha itself.
3. Reflector. The scalar unit computes beta, tau and scale from alpha, sigma
   and alpha_sq.
4. Scale. Every reduced element becomes fma(x, scale, -0). The element under
   reduction becomes beta. tau is kept as tau_r for the tile.
5. Trailing columns. Reflector r is applied to columns c = r+1 to 15 in
   ascending order, with v(g, r) taken from column r of slot 1 (in GEQRT
   v(r, r) = 1.0 and rows g < r are masked).

Column r+1 starts only when reflector r has been applied to every trailing
column, so the sum-of-squares of column r+1 reads its updated values.

Update kernels
~~~~~~~~~~~~~~

UNMQR and TSMQR apply the reflectors r = 0 to 15 of their reflector tile to
columns c = 0 to 15, with tau_r from the reflector bank. The order of issue
below changes no result, because reflector r+1 reads column c only after
reflector r has updated it.

Hardware
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Row slice (x8, partition)
     - ``tqr_slice``
     - Two FMA pipelines, pair adder, 64-word row file, reflector operand registers
   * - Reduction tree
     - ``tqr_reduce``
     - Seven adders in fixed order, the tau multiply, the broadcast
   * - Scalar unit
     - ``tqr_scalar``
     - Reflector generation: one adder and a shared square-root and divide unit
   * - Bank feeders
     - ``tqr_feeder`` (x8), ``tqr_tau_feeder``
     - Address, arbitration and data selection for each macro
   * - Tile banks
     - ``tqr_bank`` (x8), ``tqr_tau_bank``
     - Wrappers of ``fakeram7_256x256`` and ``fakeram_256x128``
   * - Stream in
     - ``tqr_stream_in``
     - AXI4-Stream slave, skid buffer, packet decode and checks
   * - Stream out
     - ``tqr_stream_out``
     - AXI4-Stream master: result tiles, tau packets, trace, error and status records
   * - Scoreboard
     - ``tqr_scoreboard``
     - Tile states and counters, readiness, dispatch, matrix life cycle
   * - Sequencer
     - ``tqr_sequencer``
     - Per-cycle control words for the slices, feeders, tree and scalar unit
   * - Reset
     - ``tqr_reset``
     - Pin register and pipelined reset tree
   * - Clock gate
     - ``tqr_clock_gate``
     - ICG cell wrapper, test enable from ``scan_en``

Banks and word map
~~~~~~~~~~~~~~~~~~

Tile index t = i*N + j. Tile bank s holds rows 2s and 2s+1 of every tile, four
256-bit words a tile at address 4t + w:

.. list-table::
   :header-rows: 1

   * - w
     - Content
   * - 0
     - row 2s, columns 0 to 7
   * - 1
     - row 2s, columns 8 to 15
   * - 2
     - row 2s+1, columns 0 to 7
   * - 3
     - row 2s+1, columns 8 to 15

Column 8h+e of a word lies in bits [32e+31:32e]. The reflector bank holds the
16 tau values of tile t in four 128-bit words at address 4t + w, tau 4w+e in
bits [32e+31:32e]. Every macro is single-ported: one read or one write a
cycle. A read returns its word in the next cycle.

Slice
~~~~~

Every input of the partition goes straight to a flop and every output comes
from a flop. The row file holds 64 FP32 words in flops: slot (0, 1) x row
(0, 1) x column (0 to 15). Four reflector operand registers hold v(2s, r) and
v(2s+1, r) for two reflectors, indexed by the parity of r, so that reflector
r+1 is loaded while the updates of reflector r are still issuing.

The sequencer drives every slice with the same control word. ``slice_id``
(tied at the top) gives each slice its rows, its masks and whether it owns
row r (slice r/2, pipeline r mod 2).

.. list-table:: Control word
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``ctl_valid``
     - 1
     - The word carries an operation
   * - ``ctl_op``
     - 4
     - Operation, table below
   * - ``ctl_kind``
     - 2
     - 0 GEQRT, 1 TSQRT, 2 UNMQR, 3 TSMQR
   * - ``ctl_refl``
     - 4
     - Reflector (column under reduction) r
   * - ``ctl_col``
     - 4
     - Column c; for STORE, {0, slot, row, half}

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0
     - NOP
     - Nothing
   * - 1
     - DOT
     - Products and pair sum for (r, c), step 1 and 2, to ``part_*``
   * - 2
     - UPDATE
     - Step 5 for (r, c) with w from ``bcast_data``
   * - 3
     - NORM
     - Pair sum of the squares of the reduced elements of column r, with the nonzero flag on ``part_flag``
   * - 4
     - ALPHA_SQ
     - fma(alpha, alpha, -0) from the owner pipeline, -0 from the rest
   * - 5
     - ALPHA
     - fma(alpha, 1.0, -0) from the owner pipeline, -0 from the rest
   * - 6
     - SCALE
     - Reduced elements of column r become fma(x, scale, -0), scale from ``bcast_data``
   * - 7
     - BETA
     - The element under reduction becomes ``bcast_data``
   * - 8
     - STORE
     - Row file word {slot, row, half} to ``bank_wr_*``

Loads need no control word. A word on ``bank_rd_data`` with ``bank_rd_valid``
is written where ``bank_rd_tag`` says:

.. list-table:: Load tag
   :header-rows: 1

   * - Bits
     - Meaning
   * - [7]
     - 0: row file word; 1: reflector operand
   * - [6:3]
     - Reflector r (operand loads): element r mod 8 of the word is taken, into buffer r mod 2
   * - [2]
     - Slot (row file loads)
   * - [1]
     - Row: 0 for row 2s, 1 for row 2s+1
   * - [0]
     - Half: columns 0 to 7 or 8 to 15 (row file loads)

Timing at the partition's ports, with an operation on ``ctl_*`` in cycle t:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``part_*`` of DOT, NORM, ALPHA_SQ, ALPHA
     - t + 8
   * - ``bcast_*`` used by UPDATE, SCALE, BETA
     - t (same cycle as the control word)
   * - Row file value written by UPDATE, SCALE or BETA is readable by an operation in cycle
     - t + 8 or later
   * - ``bank_wr_*`` of STORE
     - t + 2
   * - A load on ``bank_rd_*`` in cycle t is readable by an operation in cycle
     - t + 2 or later

``part_valid`` is high exactly in the cycles that carry a result of DOT,
NORM, ALPHA_SQ or ALPHA, and ``bank_wr_valid`` in those of STORE. The
sequencer never issues two operations that write one row file word in the
same cycle, and never loads a word that an operation in flight will write.

Reflector loop
~~~~~~~~~~~~~~

The loop runs from a DOT on the slices' control ports to the UPDATE of the
same (r, c), which carries w on ``bcast_data`` in the same cycle. It is
exactly L = 20 cycles in every kernel:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - Partition input register
     - 1
   * - Row file read and operand select
     - 1
   * - Dot-product FMA
     - 4
   * - Pair adder (its second stage is the partition output register)
     - 2
   * - Partition output to tree input register
     - 1
   * - Tree levels 1 and 2, at the center's west or east edge
     - 4
   * - Wire stage to the middle
     - 1
   * - Tree level 3 (root)
     - 2
   * - Scale by tau
     - 2
   * - Broadcast to both edges and into every partition's port
     - 2
   * - Total
     - 20

The requirements allow up to 28 cycles, but only 4 of the 8 reserve cycles
can be used at the full update rate. DOT q+16 reads column c 32 - L cycles
after UPDATE q (see the update schedule below), and the slice needs 8, so L
can be at most 24. A loop of 24 would also need groups of eight DOTs and
eight UPDATEs in place of four, because the UPDATEs must fall in the second
half of a group. Beyond 24 the slice would need a bypass from its update FMA
to the next DOT's operand. At L = 20 such a bypass would never be selected,
so it is not built. Placement asked for no
stage, so the reserve stays unused and L is 20. Square root and divide never
stand in the loop.

Update schedule
~~~~~~~~~~~~~~~

In UNMQR and TSMQR the pair (r, c) has the issue number q = 16r + c. DOT q
issues in cycle D(q) = H + 8*floor(q/4) + (q mod 4) after dispatch, and
UPDATE q in D(q) + L, so each group of eight cycles holds four DOTs and the
four UPDATEs of the group issued 20 cycles before. DOT q+16 (next reflector,
same column) issues 32 cycles after DOT q, and reads column c 12 cycles after
UPDATE q, well after the 8 that the slice needs. H is the head, in which the
first bank words and reflector operands are loaded.

The panel kernels use the same groups of four for the trailing columns of
each reduced column, with idle slots where fewer than four columns remain.
Within column r, ALPHA_SQ and ALPHA follow NORM in the next two cycles, the
scalar unit starts when the three tree results are in, SCALE goes out two
cycles after the scalar unit is done and BETA one cycle later, and the
first trailing DOT follows SCALE by 8 cycles. NORM(r+1) waits for the last
UPDATE of reflector r and for 8 cycles after UPDATE(r, r+1).

Kernel latency
~~~~~~~~~~~~~~

A kernel's latency runs from its dispatch to the cycle after its last bank
write. The exact values are given in the table below, and the testbench
checks each trace record for equality with them.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Latency (cycles)
   * - UNMQR
     - 552
   * - TSMQR
     - 553
   * - GEQRT
     - 1005 + sum of L_r over the 16 columns
   * - TSQRT
     - 1006 + sum of L_r over the 16 columns

L_r is the scalar unit's latency for column r: 2 cycles when sigma is zero
and 49 otherwise. A GEQRT therefore takes 1789 - 47z cycles and a TSQRT
1790 - 47z, where z is the number of columns with zero sigma (at least one in
a GEQRT, whose column 15 has no element below the diagonal). The dispatch
cycle is the one in which the scoreboard hands the kernel to the sequencer,
and the completion cycle, which the trace record carries, is the one after
the kernel's last macro write. The head is H = 12.

Throughput target: a TSMQR completes in 560 cycles or fewer, and the loop is
at most 28 cycles.

At the ports, with no back-pressure, a kernel whose last tile arrives while
the engine is idle is dispatched 6 cycles after that tile's last beat is
accepted, and the first beat of the drain is accepted 8 cycles after the
last kernel's completion cycle. In a drain a result tile packet takes 33
cycles, a tau packet 5 (its two data beats each wait for two reads of the
128-bit reflector bank) and the status packet 1. A 1x1 matrix therefore
takes 6 + GEQRT + 8 + 38 cycles from its tile's last beat to the acceptance
of its status packet, 1794 cycles when one column has a zero sigma.

Size
----

The plan estimated 28,000 cells a partition and 20,000 for the top's own
logic, at a tile size of 16. The tile size stays at 16, the largest that the
plan allows, and synthesis gives other figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Main contents
   * - ``tqr_slice``
     - 28,000
     - 18,600 (4,330 flops)
     - row file 7,100, two FMAs 6,900, pair adder 1,000
   * - ``tqr_engine`` (own logic)
     - 20,000
     - 49,100 (10,920 flops)
     - eight feeders 13,400, tree with its FP units 12,000, stream ports and scoreboard 12,200, scalar unit 4,600

The partition is smaller than planned because the row file is 64 words of
flops with plain read multiplexers, and the FMA maps to about 3,500 cells.
The top is larger because every feeder registers a 256-bit word in each
direction next to its bank, the tree carries seven adders and a multiplier
with their pipeline registers, and each stream port buffers two 256-bit
beats. The top is synthesized with timing margins on the tree's arithmetic,
which placement needs. They add about 400 cells (0.9%) and 0.1% of cell
area. The top also leaves out the kit's full-adder cell, which was too slow
for the tau multiply's first stage, so its adder trees take about 600 more
cells of XOR and majority gates (the unit counts above were taken before
that change), nor the scoreboard's arrival check of release 1.4, about
1,900 cells for the split of a tile index into row and column, three
counter reads and the offer registers. None of it is padding, and none of it can go without losing a
function or a register stage that the loop table or the port rules need. The
sign-off size check allows 1.5 times the limits' ``cells`` (40,000 at the
top, 56,000 in a partition).

Floorplan
---------

The engine is a 4:1 strip between the NoC router row (north) and the next
engine (south). Four partitions are stacked on each side of a center that
holds the nine SRAMs in one row.

- Partition. The slab's cell area with scan flops is 3,125 um^2 after
  synthesis, so the core at the starting utilization of 58% is 5,388 um^2.
  Four slabs fill the strip's height and the strip is four times as wide as
  high, so a slab of w x h satisfies 16h = 2w + 374.7 um (the center's width,
  below). With w x h = 5,388 um^2 this gives h = 40.18 um. Snapped to rows
  and to the 0.192 um track step, with the margins, the die is
  140.928 x 40.128 um. This outline was frozen with the RTL and stays in
  both speed grades. The 1000 MHz synthesis has 3,189 um^2 of cells with
  scan flops, which start at 58.8% of the same core (design review G11).
  Every signal pin lies on the inner short edge, on M4 and M6, in the order
  that meets the center.
- Center. Each half holds three channels of 12 um (at its edge, between
  its bank pairs and beside the middle column) and four banks (33.25 um
  wide), and the middle column holds the reflector bank (16.72 um) with 10 um
  on each side: 2 x (3 x 12 + 4 x 33.25) + 36.72 = 374.7 um.
- Strip. The two slabs, the channels and banks of both halves and the middle
  column give 2 x (140.928 + 3 x 12 + 4 x 33.25) + 16.72 + 20 = 656.58 um,
  snapped to 656.640 um. Four slabs give 160.512 um of height, so the die is
  656.640 x 160.512 um (105,398 um^2), a ratio of 4.09.
- The banks sit at y = 38.9 to 122.9 um. Banks 1, 0 (west) and 6, 7 (east)
  face their outer channels with their pins, so only the buses of slices 2
  and 5 cross macros, on M6.
- Edges. The next engine stands mirrored (MX) below the south edge, so the
  two bottom rows share one VSS rail as two rows of the core do, and the
  M5 VSS straps and M9 straps of both meet at the same x. No shape reaches
  beyond the north, west or east edge. What crosses the south edge is
  listed in the *Yser-TQR integration notes*, Outline and abutment.
- Pins. The top's pins sit on M7 along the north edge: scan between the
  partitions and the middle third, streams, clock and reset in the middle
  third. Their places are frozen at release 1.2's, because the router row
  and the column are built against them, and the floorplan script places
  each from a table of those boxes.

Partition budgets
-----------------

Every partition input goes straight to a register and every output comes
from one, so the inside needs little of the period at its ports. The long
wires are on the top's side, between a partition's inner edge and the
feeders and tree stages. A placed top measured about 100 ps of launch, 0.5
ps a micron of repeated wire and 25 to 45 ps of setup at SS, and these
distances from a partition's edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Other end
     - Distance (um)
     - Top side (ps)
     - Outside share of the period
   * - ``bank_rd_*``, ``ctl_*``
     - feeder lane of bank 3 or 4, sequencer
     - 223 and 285
     - 213 to 243
     - 55%
   * - ``bank_wr_*``
     - feeder lane of bank 3 or 4
     - 223
     - 218
     - 55%
   * - ``bcast_*``
     - broadcast register in the edge channel
     - 92
     - 146
     - 45%
   * - ``part_*``
     - tree level 1 in the edge channel
     - 92
     - 91
     - 45%
   * - reset, scan, ``slice_id``
     - reset leaves, scan ports
     - short
     -
     - 50%

Each side keeps at least twice the delay estimated for it. The partition's
sign-off configuration carries these shares, against the mean clock arrival.

Power
-----

A partition has M1/M2 rails, M5/M6 straps and M7 straps that are its supply
pins, and no signal above M6. The top has an M8/M9 mesh over the whole strip,
joined to the partitions' M7 pins and to the SRAMs' M4 pins through M5
straps, and signals up to M7. The engine is fed from flip-chip bumps on a
50 um pitch for each rail. The static drop of 3% is shared as 2% for the top
and 1% for each partition, because their drops add. In the top's analysis
the feed points lie along the M9 straps under each bump's 16 um pad, each
tile bank counts 5 mW and the reflector bank 3 mW, and each partition
instance draws its own power from the sustained workload, spread over its M7
pins. A partition with no power in the top's analysis fails it, because the
top would then read less drop than the silicon sees. SLVT cells are at most
25% of the cells of each level.

Clocking and reset
------------------

There is one clock, ``clk``, 900 MHz in the functional mode and 100 MHz in
scan shift. The partitions have trees of their own, and the top balances to
the latency that their timing views give. The SRAM clock pins join the top's
register tree.

``rst_n`` is synchronous and active low. It is registered at the pin and
fanned out through a pipelined reset tree of depth D = 3. The minimum reset
is D + 1 = 4 cycles. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the
pin register, so both fall one cycle after ``rst_n`` is sampled low. The
engine has one clock domain, so there is no reset of one domain alone.

Speed grades
------------

The engine comes in two grades that share one layout per level: 900 MHz,
the clock of the requirements, and 1000 MHz, a faster bin for the same
column. Function, outline, pins and every cycle count stay as above, so
the bench's latency table holds for both. Each level is laid out at 1.000
ns and signed off twice, against the 1000 MHz limits (``tqr_slice_1000``,
``tqr_engine_1000``) and against the 900 MHz ones (``tqr_slice``,
``tqr_engine``). Only the compute clock's period and the SRAM power that the
drop analysis assumes (5.56 mW a tile bank, 3.33 mW for the reflector bank)
differ. The constraints take the period from ``CLOCK_PERIOD_PS``: the flow
runs at 1000 ps, and each sign-off configuration names its own.

Starting point
~~~~~~~~~~~~~~

We timed release 1.2's routed layouts at 1.000 ns (SS, functional mode,
sign-off's extracted parasitics, ``flow/path_classes.tcl``). The layout
program's timer reads 4 to 5 ps below sign-off's on these netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints below 0
     - Worst (ps)
     - Worst path
   * - partition
     - ``u_fma0``, ``u_fma1``
     - 136, 140
     - -78.7
     - stage 2 sum into stage 3's leading-zero count; operand register into the stage 1 product
   * - partition
     - ``u_pair_adder``
     - 47
     - -78.0
     - stage 1 aligned operand into the result
   * - partition
     - operand registers
     - 10
     - -19.0
     - reflector index into the operand select
   * - top
     - ``u_reduce``
     - 39
     - -66.6
     - tree level 1 result into level 2's stage 1
   * - top
     - ``u_stream_in``, feeders
     - 28, 10
     - -37.3
     - a partition's ``bank_wr_valid`` into the write words
   * - top
     - ``u_stream_out``
     - 23
     - -23.3
     - ``m_axis_tready`` into ``out_valid``
   * - top
     - partition inputs
     - 2
     - -21.9
     - the sequencer's west control into ``ctl_refl``
   * - top
     - ``u_scalar``
     - 9
     - -16.8
     - square root and divide state into the residual

That is 333 endpoints in the partition and 111 at the top. These counts
time ``m_axis_tready`` with 400 ps outside, the 40% of the reset and scan
ports. The requirements give both stream ports 440 ps, so the ready signals
now take 440 ps as well (444 ps at 1.111 ns), which puts
``m_axis_tready`` into ``out_valid`` at -62.9 ps. No SRAM pin and no stream
data port comes within 50 ps of failing, but ``s_axis_tvalid`` into the
skid buffer reads -26.1 ps (design review G1, G4).

Release 1.2's partition is 87% RVT cells, because synthesis and repair
needed no more at 1.111 ns. The same placed and routed partition, timed
with every RVT cell swapped to its LVT twin, leaves 56 endpoints below zero
(worst -47.5 ps, FMA stage 1), and with every cell in SLVT none. Most of
the partition's miss is therefore the threshold mix, and LVT is not
restricted.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register path has 1000 ps less 33 ps of setup uncertainty,
the capture flop's setup (15 to 25 ps at SS) and 5% late derate on the
path. Port paths count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside
     - Release 1.2 at 1.000 ns
   * - Stream data inputs to the skid register
     - 440 ps
     - 527 ps, less setup and up to 50 ps of early clock at the register
     - +182.8 ps (``s_axis_tdata``); ``s_axis_tvalid`` -26.1 ps
   * - Stream output registers to the pins
     - 440 ps
     - 527 ps, less clock-to-output and up to 50 ps of late clock at the register
     - +57.8 ps (``m_axis_tdata``)
   * - ``m_axis_tready`` into the output stage
     - 440 ps
     - 527 ps, less setup and skew, for the pin buffer, the 19-load buffer chain and the next state of ``out_valid``
     - -62.9 ps
   * - Output stage to ``s_axis_tready``
     - 440 ps
     - 527 ps
     - +295.1 ps
   * - SRAM read to feeder register
     - none
     - 967 ps, less 240 ps of clock to output (218 ps typical, 10% late derate) and setup
     - over +50 ps
   * - Feeder word across the center to a partition input
     - 550 ps (55%)
     - partition input register
     - met inside; top side measured 213 to 243 ps at 1.111 ns
   * - Partition output to feeder or tree (``bank_wr_*``, ``part_*``)
     - 550 ps, 450 ps
     - partition output register
     - the top's side misses by 37 ps at the stream input's write select

The SRAM figures rest on the typical-only model of ``fakeram7_256x256``
and ``fakeram_256x128`` and are estimates.

The partition's port shares stay as the partition budgets give them (55%
for bank words and control, 45% for the broadcast and the partials). The
routed tops measure more on their side than those budgets estimate (693 to
800 ps for the far groups on release 1.2's top, design review G3), so the
shares do not add up across the boundary. The routed partition's own port
paths take 170 to 370 ps, and flat timing at both periods, on every
layout, is the check that the two sides fit. Hold at the ports counts from
0 ps outside at every corner and does not change with the period.

Plan by class
~~~~~~~~~~~~~

No fix adds a stage to a path that the bench times. Logic may move between
existing stages, be restructured, duplicated or resized.

- Partition FMAs and pair adder, and the tree's adders at the top (the same
  adder). The threshold mix first: the partition's flow times at 1.000 ns
  and its repair swaps cells to LVT where paths need it. SLVT stays out of
  the partition unless a routed trial misses. Beyond that, retiming inside
  the FMA (the leading-zero count can start on stage 2's carry-save form)
  and inside the adder's alignment stage.
- Operand registers. The reflector index selects among 16 words of the row
  file. Sizing and LVT only, since any decode ahead of the first register
  would lengthen ``ctl_refl`` (design review G7).
- Tree level 1 into level 2. Most of this miss is the top's clock skew
  between the two levels' leaves (design review G5), and the tree adders
  are already 70 to 79% SLVT on release 1.2's top. Placement at 1.000 ns
  and repair take it first; no retiming is planned.
- Partition write valid into the stream ports and feeders. The valid
  arrives from the far partitions across the center and steers the write
  select and the output drain's bookkeeping. Placement at 1.000 ns first.
- ``m_axis_tready``. The output stage picks its next word as if the
  register were free, and ``m_axis_tready`` only decides at the register
  whether it loads, so the port reaches the 256 data flops through one
  gate. The port's behaviour stays as *Yser-TQR interface*, Output
  packets, gives it.
- ``s_axis_tvalid``. The skid buffer's free slot takes the port's data
  whenever the port is ready, and a beat is counted only when it is
  accepted, so the valid reaches the counters and not the 512 data enables.
- The sequencer's west control into ``ctl_refl``, the broadcast into the
  partitions, and the scalar unit. Placement at 1.000 ns first; each leaves
  a register already, and the broadcast's two cycles stay as the loop table
  gives them (design review G2).

A class that three different, well-founded attempts leave short of 1000
MHz is listed as open with its best figure, its cause and the cycles that a
fix would cost. None was needed: the first layouts at 1.000 ns met every
class inside the partition, and with the two handshake restructures the
top's routed worst endpoint at SS kept +57.8 ps in sign-off (run grade-2),
and +53.1 ps with the pins at release 1.2's places (release-1.3).

Clock tree
~~~~~~~~~~

Release 1.2's trees at SS: the partition's insertion is 198 ps with 29.6 ps
of skew and its port registers lie within 15.1 ps of their mean; the top's
own registers see 460 ps with 82 ps of skew, and its port registers lie
within 32.4 ps of their mean. At 1.000 ns the port registers must stay
within 50 ps (5%), so the top keeps 17.6 ps in hand. The constraints derate
the clock network by 5% like the data, so each path pays about 5% of its
non-common insertion, 25 to 45 ps on the top's failing classes, and skew
between leaves adds to that (88.5 ps on the tree's level-1 to level-2
path). The tree builder's skew bound stays at 30 ps, and the tree is not
rebuilt for the grade.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base flavour of both levels, RVT takes the cells with slack to
spare, and SLVT is held to the cones of the failing classes.

- Partition: LVT and RVT only. At 1.111 ns it used 13% LVT and 0% SLVT.
- Top: LVT, RVT and SLVT, as in release 1.2 (9.5% SLVT after routing).
  SLVT goes where synthesis or setup repair take it on a failing path: the
  tree's adders and tau multiply, the scalar unit, the stream ports'
  handshake logic. Clock buffers are LVT; flops and hold buffers are mostly
  RVT, which keeps hold padding short at FF.
- The cap of 25% is counted per level on the routed layout. The flow's own
  check stops at 20%, to keep 5 points in hand.

At the top, leakage was 1.28 mW of 103.6 mW at TT (1.2%), so even twice
the SLVT share keeps leakage under 3% of the power.

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock, so release 1.2's 103.6 mW becomes
about 115 mW at 1000 MHz with the same workload, and the SRAM allowance
scales to 5.56 and 3.33 mW. Sign-off's drop analysis adds that allowance to
each SRAM model's own power, about 8.4 mW a tile bank in all, which is
stricter than the requirement (design review G12). The static drop scales alike: 1.28% at the top
becomes about 1.42% against 2%, and 0.22% in a partition about 0.25%
against 1%. The grid does not change.

Test
----

Full scan with mux-D flops, swapped in after the floorplan and stitched by
location after global placement. Each partition has two chains of its own.
The top has 24 chains: two through each partition and eight of its own.
Clock gates are ICG cells behind ``tqr_clock_gate`` with the test enable on
``scan_en``.
