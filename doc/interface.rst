Yser-TQR interface
==================

The engine has one clock, one synchronous reset, an AXI4-Stream slave for
tiles and configuration, an AXI4-Stream master for results and records, and
scan ports. Every stream transfer is one 256-bit beat, taken in a cycle in
which both ``tvalid`` and ``tready`` are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - 900 MHz functional clock, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, at least 4 cycles
   * - ``s_axis_tdata``
     - 256
     - in
     - Packet beats
   * - ``s_axis_tvalid``
     - 1
     - in
     - Beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - Beat accepted
   * - ``s_axis_tlast``
     - 1
     - in
     - Last beat of a packet
   * - ``m_axis_tdata``
     - 256
     - out
     - Packet beats
   * - ``m_axis_tvalid``
     - 1
     - out
     - Beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - Beat accepted
   * - ``m_axis_tlast``
     - 1
     - out
     - Last beat of a packet
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 24
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 24
     - out
     - Scan chain outputs

The stream ports keep the AXI4-Stream rules: ``m_axis_tvalid`` never falls
and ``m_axis_tdata`` never changes while a beat waits for ``m_axis_tready``,
except at reset. ``s_axis_tready`` may depend on the waiting beat's header
(see the life cycle below), which the rules allow.

Input packets
-------------

The first beat of every packet is its header. Bits [3:0] give the type.
Fields not listed are ignored.

.. list-table:: Configuration packet (one beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - 1
   * - [10:4]
     - M, tile rows (1 to 64)
   * - [17:11]
     - N, tile columns (1 to 64)
   * - [18]
     - Trace enable

A configuration is valid when M >= 1, N >= 1 and M*N <= 64.

.. list-table:: Tile packet (33 beats)
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [3:0]
     - 2
   * - 0
     - [9:4]
     - Tile row i
   * - 0
     - [15:10]
     - Tile column j
   * - 1 + b, b = 0 to 31
     - [32e+31:32e]
     - Element (row floor(b/2), column 8*(b mod 2) + e), e = 0 to 7

``tlast`` is high on the last beat of each packet and on no other.

Output packets
--------------

Bits that the tables do not list are zero.

.. list-table:: Result tile packet (33 beats)
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [3:0]
     - 8
   * - 0
     - [9:4], [15:10]
     - i, j
   * - 1 + b
     - as the tile packet
     - The factored tile: R on and above the diagonal of a diagonal tile, reflectors below it; reflectors in a whole tile below the diagonal; R rows in tiles right of the diagonal; updated data elsewhere

.. list-table:: Tau packet (3 beats)
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [3:0]
     - 9
   * - 0
     - [9:4], [15:10]
     - i, j
   * - 1
     - [32e+31:32e]
     - tau e, e = 0 to 7
   * - 2
     - [32e+31:32e]
     - tau 8+e

.. list-table:: Trace record (one beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - 10
   * - [5:4]
     - Kernel: 0 GEQRT, 1 TSQRT, 2 UNMQR, 3 TSMQR
   * - [11:6]
     - i (GEQRT and UNMQR: k)
   * - [17:12]
     - k
   * - [23:18]
     - j (GEQRT and TSQRT: k)
   * - [63:32]
     - Dispatch cycle
   * - [95:64]
     - Completion cycle (the cycle after the kernel's last bank write)
   * - [103:96]
     - Longest reflector loop measured in the kernel, in cycles (0 for a kernel with no trailing update)

.. list-table:: Error record (one beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - 11
   * - [7:4]
     - Error code, table below
   * - [31:16]
     - Bits [15:0] of the offending packet's header
   * - [63:32]
     - Cycle in which the error was found

The error is found when the input port acts on the beat that shows it: the
header (codes 1 to 5 and 8, and 7 for a configuration), the early ``tlast``
beat (code 6) or a tile's last beat without ``tlast`` (code 7). The input
port keeps one error record in a slot of its own until the output takes it,
which the output does between packets, once the beat ahead of it has been accepted.
While the slot is free, the error is found 0 to 2 cycles after the beat is
accepted, as the port's two-beat buffer holds it, and in state 2 later by the
cycles that the words ahead of it wait in the write register (at most 10).
With the output free, the record is offered 2 cycles after the error is
found. While the slot is full, the
beat that shows the next error stays in the buffer, and ``s_axis_tready``
stays low, until the slot is free again. So with ``m_axis_tready`` held low,
one record waits at the output, a second one in the slot, and a third bad
packet stops the input. The cycle in the record is the one in which the port
acted.

.. list-table:: Status packet (one beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - 12
   * - [10:4]
     - M
   * - [17:11]
     - N
   * - [18]
     - ``range`` flag
   * - [19]
     - ``overflow`` flag
   * - [20]
     - ``underflow`` flag
   * - [63:32]
     - Cycle in which the packet was formed
   * - [79:64]
     - Number of kernels run

The flags and the kernel count cover the matrix that the packet closes, and
each configuration clears them.

Cycles are counted by a 32-bit counter that is cleared by reset and advances
every cycle. It reads 0 in the first cycle in which ``s_axis_tready`` can be
high after reset. Every record and the status packet is one beat with ``tlast``
high.

Matrix life cycle
-----------------

1. Idle. The engine accepts a configuration packet. A tile packet here is an
   error (no configuration).
2. Loading. A valid configuration starts a matrix. Tile packets are accepted
   in any order. Each tile becomes present when its last beat is accepted, and
   kernels are dispatched as soon as they are ready. When a kernel completes
   and another is ready whose tiles have all been present for at least 6
   cycles, the next one is dispatched in the cycle after the completion
   cycle, or in the second with trace on. The first kernel of an arriving
   tile is offered in the 5th cycle after the tile's last beat or in the
   second after its last word is written to its bank, whichever is later.
   While the offer of a ready kernel is due and not yet made, no
   kernel is dispatched, and the next dispatch follows the offer by one
   cycle, at most 4 cycles after the completion cycle. A configuration packet in
   this state is an error (code 8, ``busy``). It is accepted and dropped, an
   error record is sent, and the matrix stays in this state, so the tiles that
   are still missing can follow. A source must send every tile of a matrix
   before the next configuration.
3. Factoring. Once all M*N tiles are present, ``s_axis_tready`` stays low for
   every later beat until the engine is idle again. A configuration that
   arrives now, or in state 4, waits on the port and is taken as the first
   packet of state 1. Since no tile can be missing, the wait ends once the
   status packet has been accepted: the configuration is accepted 3 cycles
   later.
4. Draining. After the last kernel completes, the engine sends a result tile
   packet for every tile in index order t = i*N + j. Each tile that holds
   reflectors (j <= i and j < K) is followed by its tau packet. The status
   packet is last, and the engine is idle once it has been accepted.

Trace records (when enabled by the configuration) are sent after each kernel
completes, and error records when an error is found. With the output free, a
trace record is offered 3 cycles after its kernel's completion cycle. Both go out between
packets and never inside one. While a trace record waits for
``m_axis_tready``, at most four more can be queued, and no kernel is
dispatched while the queue is full.

Errors
------

A packet with an error has no effect: its beats are accepted and dropped
through the one with ``tlast``, and an error record is sent. A tile left
incomplete by an error is not present and must be sent again.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Case
   * - 1
     - ``type``
     - Header type is neither 1 nor 2
   * - 2
     - ``config``
     - Configuration with M or N out of range or M*N > 64
   * - 3
     - ``idle``
     - Tile packet while no matrix is configured
   * - 4
     - ``index``
     - Tile packet with i >= M or j >= N
   * - 5
     - ``duplicate``
     - Tile packet for a tile already present
   * - 6
     - ``short``
     - ``tlast`` before the packet's last beat
   * - 7
     - ``long``
     - No ``tlast`` on the packet's last beat; the following beats are dropped through the next ``tlast``
   * - 8
     - ``busy``
     - Configuration packet while a matrix is loading (state 2)

A configuration packet is checked in the order of the table: a malformed one
gives code 2, or else code 7, in every state, and only a well-formed one in
state 2 gives code 8. A tile packet is checked in the order 3, 4, 5, 6, 7.

Requests that meet
------------------

- Stream writes and kernel accesses on one bank in one cycle: the kernel's
  access wins and the stream word waits in the write register. A kernel
  holds a bank for at most 10 consecutive cycles (the head reads of a
  TSMQR), so in state 2 a word waits at most 10 cycles there, and a beat at
  most 10 cycles on the port. The input's two-beat buffer absorbs the wait,
  and ``s_axis_tready`` falls once that buffer is full, and after each
  packet's last beat until the port has acted on that packet (2 or 3 cycles,
  more in state 2 while its last word waits). Kernels touch only present tiles,
  and a stream beat only writes a tile that is not present, so the outcome
  is the same in either order.
- Stream reads of results never meet kernel accesses, because the drain
  starts after the last kernel.
- A tile packet during a factorization is accepted while its matrix still
  has tiles outstanding (state 2). A configuration packet in state 2 is
  dropped with error code 8, and one in states 3 and 4 waits.
- The last beat of a matrix's last tile and the next header can arrive in
  adjacent cycles. ``s_axis_tready`` is low from the cycle after the last
  tile's last beat, so the next header waits on the port and is acted on in
  state 1, after the status packet: a configuration starts the next matrix,
  and a tile gives code 3.
- An update kernel is never dispatched while a panel kernel is ready whose
  tiles have all been present for more than 6 cycles. Within a class the
  order is free. Trace records come in dispatch order, and results do not
  depend on it.

Reset
-----

The engine has one clock domain, and the reset acts on all of it.
``s_axis_tready`` and ``m_axis_tvalid`` fall one cycle after ``rst_n`` is
first sampled low, so no port accepts or offers a transfer while the logic
behind it is in reset. A beat accepted in the cycle in which ``rst_n`` is
first low is dropped. An output packet cut by reset ends without ``tlast``,
and records that have not been sent are lost.
Counting the first cycle in which ``rst_n`` is sampled high as cycle 0, both
ports are closed in cycles 0 to 3 and open from cycle 4, with the engine
idle, the banks' contents undefined, all tiles not present and the cycle
counter at zero. The minimum reset length is 4 cycles.
