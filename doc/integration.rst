Yser-TQR integration notes
==========================

The engine is delivered as one hard block, ``tqr_engine``, that holds eight
copies of the hardened partition ``tqr_slice`` and nine SRAM macros. The chip
places 32 copies in a column of strips, each between the NoC router row
(north) and the next engine (south). We hand over both levels: the top for
the chip, and the partition for timing through the hierarchy or a rebuild of
the top.

The figures below come from release-1.6 (commit af33605): its sign-off
runs of both grades and the hand-off folders that it wrote.

Release 1.6
-----------

An update kernel never goes ahead of a panel kernel whose tiles have all
been present for more than 6 cycles, counted from the cycle in which each
tile's last beat is accepted, also when that tile's last word waits for a
bank behind the running kernel. The input port reports a tile's last beat
to the scoreboard at once, and the dispatch that follows a completion
waits for an arriving kernel's offer, at most 4 cycles after the
completion cycle (*Yser-TQR interface*, Matrix life cycle). Results do not
change; trace records show the new dispatch cycles. The top's GDS, LEF,
timing views, netlist and parasitics are new files, with the same pins,
outline, supplies and cycle counts; the partition's layout is release
1.4's.

Release 1.5
-----------

Release 1.5 mends two faults of release 1.4's scoreboard (*Yser-TQR design
review*, The arrival check): an arriving kernel's offer that meets a
dispatch is no longer lost, and the RTL's counter reads simulate the same
in event-driven simulators. A panel kernel whose tile's last word waits 3
cycles or more for its bank still goes behind an update kernel at the next
completion, which release 1.6 mends. The top's GDS, LEF, timing views,
netlist and parasitics are new files, with the same pins, outline,
supplies and cycle counts; the partition's layout is release 1.4's.

Release 1.4
-----------

Release 1.4 mends the scoreboard's dispatch, the top's timing views and the
timing of ``scan_en``. Pins, pin shapes, outline, supplies, cycle counts and
kernel latencies stay as in release 1.3. For the chip this means:

- A kernel whose last tile arrives with the engine idle is now dispatched 6
  cycles after that tile's last beat, as specified, where release 1.3 took
  7 to 85 cycles depending on the shape and the tile's place. A panel
  kernel whose tile arrives while another kernel runs now goes ahead of the
  update kernels at the next completion, except when the tile's last word
  waits for a bank so that its offer meets that dispatch (*Yser-TQR design
  review*, A2, fixed after release 1.4). Results do not change; trace
  records show the new dispatch cycles (*Yser-TQR interface*, Matrix life
  cycle and Requests that meet, which now also give the bounds at the
  ports).
- The top's Liberty views were written with the constraints' ``BUFx4``
  driver on every input, the clock included, so each arc counted it. They
  are now written without it, like the partition's, and their clock-to-output
  and input arcs are correspondingly shorter. Chip timing of the engine's
  ports must be redone with the new views.
- The shift mode now times ``scan_en`` with 40% of the test period outside
  at the top (50% in the partition), so the hand-off constraints of the
  shift mode leave it free instead of holding it at 1.
- The partition's layout is unchanged, with the same sign-off figures as
  in release 1.3, and its folder has new constraints and reports of the
  shift mode. The top's GDS, LEF, timing views, netlist and parasitics are
  new files.

Release 1.3
-----------

Release 1.3 adds a 1000 MHz grade. The engine is the same, with the same
function, cycle counts, pins, pin order, outline and supplies, and each
level has one layout, built at 1.000 ns and signed off at both 1000 and
900 MHz. A chip can therefore take this block for either bin. For the chip
this means:

- Both levels' layouts are new, so their GDS, LEF, Liberty views,
  netlists and parasitics are new files. Ports, pin shapes, pin places, the
  outline and the supply pins stay as in release 1.2. The top's pins are
  placed from a table of release 1.2's pin boxes, since the pin placer
  would move them with the netlist (run grade-3), and the partition's by
  its fixed order.
- Each hand-off folder holds the constraints and timing reports of both
  grades (``sdc/L_1000_*`` and ``sdc/L_900_*``). The Liberty views, netlist
  and parasitics serve both, since they do not depend on the period.
- The stream ports' ready signals are now timed with the router's 440 ps
  at 1000 MHz as at 900 MHz (444 ps there), like the data.
- Power scales with the clock: the engine draws 116.3 mW at 1000 MHz and
  104.7 mW at 900 MHz at the sustained workload (TT), and the drop analysis
  of the 1000 MHz grade assumes 5.56 mW a tile bank and 3.33 mW for the
  reflector bank (Power and supply).
- The behaviour at the ports is release 1.2's, now synthesized with the rest
  of the RTL. Two cycle-exact changes in the stream ports shorten the
  handshake paths (*Yser-TQR design review*, G1 and G4).

Release 1.2
-----------

Release 1.2 changes one behaviour of the input port. A configuration packet
that arrives while a matrix is loading is now an error with code 8
(``busy``): it is accepted and dropped, an error record is sent, and the
matrix goes on loading. Release 1.1 held such a packet on the port with
``s_axis_tready`` low until a reset, and so stalled the router port that
feeds the engine. A configuration in the factoring or draining state still
waits, as before (*Yser-TQR interface*, Matrix life cycle and Errors). For
the chip this means:

- No port, pin, pin shape, pin order, outline or supply changes. The
  partition is not touched, and its hand-off folder is release 1.1's.
- The top's GDS, LEF, timing views, netlist and parasitics are new files,
  written from the ECO'd layout. The LEF and the timing views have the same
  pins and arcs as before.
- The error code field of the error record, bits [7:4], was always four bits
  wide. Bit 7 is set only by code 8.
- A source that sends a configuration before the last tile of the matrix now
  sees a ``busy`` record at once. It must still send the missing tiles, and
  send the configuration again after the status packet.

The change was made as an ECO on release 1.1's routed top, so that the rest
of the layout stayed the signed-off one. At release 1.2's commit, ``make``
builds release 1.1's levels with their own scripts and then applies the
ECO: a patched copy of the sources, its synthesis with the same script, and
``eco/busy/layout.tcl`` on the top's final database, which adds five gates,
removes four, reroutes the 24 nets whose pins changed, and moves no cell
(run eco-busy-1). Later releases carry the change in their sources, so
their top is synthesized and laid out with it.

Hand-off folders
----------------

``make handoff`` writes ``build/handoff/tqr_engine/`` and
``build/handoff/tqr_slice/``. It takes the views of a level only from
sign-off runs of both grades that passed and that judged the current layout
and constraints, and stops otherwise. ``make signoff`` calls it after both runs. Each folder
is written anew, and ``manifest.json`` is written last, so a folder without
one is incomplete. In the table, ``L`` is the level's name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``L.gds``
     - Layout. The top holds the partitions' layouts. The SRAMs stay empty cells, because the kit ships no layout for them.
   * - ``L.lef``
     - Abstract with signal pins, supply pins and obstructions over the whole die
   * - ``L_SS.lib``, ``L_TT.lib``, ``L_FF.lib``
     - Timing views, each corner written in a session of its own, without the port drivers of the constraints
   * - ``L.v``
     - Final netlist, as sign-off exported it from the layout, without fill, tap and decap cells
   * - ``L_SS.spef``, ``L_TT.spef``, ``L_FF.spef``
     - Parasitics that sign-off extracted for each corner. ASAP7 has one set of RC rules, so the three files are equal.
   * - ``sdc/L_GRADE_MODE_CORNER.sdc``
     - Constraints for each grade (``1000``, ``900``), the modes ``func`` and ``shift`` and each corner, standing alone
   * - ``reports/L_GRADE_MODE_CORNER.summary.rpt``
     - Files read, name and gap checks, worst slack, TNS, electrical violators, clock latency and leakage
   * - ``reports/L_GRADE_MODE_CORNER.setup.rpt``, ``.hold.rpt``
     - Ten worst setup or hold paths, with the clock paths expanded
   * - ``scan/L_chains.csv``
     - Each chain's scan-in and scan-out port, length and inversions
   * - ``scan/L_flops.csv``
     - Each chain's flops in order from scan-in, with the inversions between each flop and scan-out
   * - ``manifest.json``
     - Size and SHA-256 of every file, the commit and whether the tree was clean, the sign-off run of each grade with its verdict, and both timers' worst slacks

``build/handoff/integration_tables.rst`` holds the generated tables of these
notes, and ``build/handoff/logs/`` the log of every step.

Constraints
-----------

The working constraints in ``constraints/`` count the port delays from the
mean clock arrival at the layout's registers, through a Tcl function of the
sign-off tool that picks the register nearest that mean as reference pin.
The hand-off constraints are generated from them on the folder's netlist and
parasitics, with the arrival at that register added in as a number.

- An input delay is the budget plus the late arrival for ``-max`` and plus
  the early arrival for ``-min``. An output delay is the budget less the
  same arrival. This is how sign-off's timer reads a reference pin.
- The arrival differs by about 90 ps (partition) and 180 ps (top) between
  SS and FF, so each corner has a file of its own.
- The head of each file names its source, mode, corner and the arrivals that
  were added. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Timed
   * - ``func``
     - 1,000 ps (1000 MHz grade) or 1,111 ps (900 MHz grade)
     - 0 (case analysis)
     - Functional paths
   * - ``shift``
     - 10,000 ps
     - Free, with the outside delay of the reset and scan ports (40% at the top, 50% in the partition)
     - Shift and capture paths, and ``scan_en`` to every scan flop and clock gate

Both modes have 33 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, and 10% on the SRAMs. The inputs are driven
by ``BUFx4_ASAP7_75t_R``, and the outputs carry 5 fF at the top and 8 fF in
the partition. The port budgets are the specification's (*Yser-TQR engine
specification*, Partition budgets, and the 440 ps of both stream ports, their
ready signals included).

Timing reports
--------------

The reports of each grade, mode and corner are written from the folder's netlist,
parasitics, constraints and timing views alone, with the kit's cells and
SRAM views by path. The top reads the partition's timing view from the
partition's folder. ``make handoff`` fails on any of these:

- a missing file
- a name in the constraints that matches nothing
- a loaded net without parasitics
- a constraint gap, such as a port without delay, an unclocked register, an
  unconstrained endpoint or a loop

In release-1.6 the timer of the reports reads the worst setup at SS 6.9 ps
below sign-off's timer in the partition and 0.3 ps below it at the top,
and the worst hold at FF within 0.1 ps. The manifest gives both.

.. list-table:: Worst slack in the functional mode (release-1.6)
   :header-rows: 1

   * - Level
     - Grade
     - Setup at SS (ps)
     - Setup at SS, sign-off (ps)
     - Hold at FF (ps)
     - Hold at FF, sign-off (ps)
   * - ``tqr_engine``
     - 1000 MHz
     - +82.9
     - +83.2
     - +12.3
     - +12.3
   * - ``tqr_engine``
     - 900 MHz
     - +193.9
     - +194.2
     - +12.3
     - +12.3
   * - ``tqr_slice``
     - 1000 MHz
     - +36.3
     - +43.2
     - +12.1
     - +12.0
   * - ``tqr_slice``
     - 900 MHz
     - +147.3
     - +154.2
     - +12.1
     - +12.0

Outline and abutment
--------------------

The top is 656.640 x 160.512 um and the partition 140.928 x 40.128 um.

- Every signal pin of the top lies on the north edge, on M7. The south,
  west and east edges have no signal pins.
- M8 and M9 carry only the supply mesh. M9 has vertical straps over the
  full height and M8 horizontal straps whose pins end on the west and east
  edges. The abstract blocks M1 to M9 over the whole die, so no chip wire
  crosses the engine.
- Every signal pin of the partition lies on its east edge, on M4 and M6, and
  its supply pins are M7 straps. It carries no signal above M6.

The column
~~~~~~~~~~

Each engine's stream pins face its own router row, to its north. The engine
below therefore stands mirrored about the shared edge (MX), and the seam
joins two south edges. The two bottom rows then meet as two rows of the
core meet: on one VSS rail, with the next row's cells mirrored. We designed
and checked the seam for this orientation only. An engine in R0 below
another would put its top row under our bottom row with no shared rail,
and the seam check fails on it.

Edges
~~~~~

No shape of either level reaches beyond the north, west or east edge, and
no shape of the partition beyond any of its edges. Inside the engine the
partitions keep 0.54 um between their rows and their outline, so the slabs
of slices 3 and 7 leave the south edge to the top's shapes.

Three classes of the top's shapes cross the south edge, between the
partitions (x 142.938 to 513.702 um). Each meets the neighbour's mirror
image of itself, on the same net.

.. list-table:: Shapes beyond the south edge (edge check, own-checks-9)
   :header-rows: 1

   * - Class
     - Layers
     - Net
     - Beyond the edge
     - Drawn by
   * - Bottom row cells
     - GATE, GCUT, LIG, V0, M1
     - VSS on M1
     - up to 0.022 um (GCUT)
     - The kit's cells in the bottom row, whose layouts reach across the row edge for the abutted row
   * - VSS rail
     - M1, V1, M2
     - VSS
     - 0.009 um
     - Follow-pin rails of the top's grid (``flow/pdn.tcl``)
   * - VSS strap stacks
     - V2 to V4, M3 to M5
     - VSS
     - up to 0.023 um (M5)
     - The grid's M2 to M5 stacks on the rail under the 69 VSS straps on M5, and the ends of those straps (``flow/pdn.tcl``)

Across the seam:

- The VSS rail on M1 and M2 is shared. Both engines draw the same rail,
  0.018 um wide, centred on the edge.
- Each VSS strap on M5 continues into the neighbour's strap at the same x,
  and the two engines' via stacks on the shared rail coincide. The VDD straps on M5 end
  0.247 um inside the outline, 0.494 um from the neighbour's.
- The M9 straps end on the south edge and meet the neighbour's straps of
  the same net end to end, since MX keeps every strap's x. The grid runs
  them 0.009 um past the rail's outer edge, and ``flow/pdn.tcl`` cuts them
  back to the edge, so the abstract's supply pins lie inside the outline.
- The M8 straps do not reach the south edge. The lowest begins 1.2 um
  above it.

``make check-final`` holds both levels' GDS to these classes
(``flow/edges.toml``): any shape beyond the north, west or east edge, or
beyond the south edge outside a class, its layers or its extent, fails.

Seam check
~~~~~~~~~~

``make seam`` places two engines' GDS as the chip does, one in R0 and the
neighbour in MX below it, and runs the platform's KLayout DRC deck on a band
along the seam, 3 um on each side of the edge, in 66 windows of 10 um
across the full width. Each window is read flat, with a 1 um border, and
only markers centred in the window count. The same windows of the engine
alone, facing empty space, are run as well. Every marker of the pair that
neither the engine alone nor its mirror image has is a seam violation.

The same run traces the nets that meet at the seam from the DEF. A VDD and
a VSS shape of the two engines that touch fail it, and so does a shape
beyond the south edge that meets no shape of the same net in the
neighbour. ``make bad-seam`` shows it failing on the neighbour set in R0 and
on the neighbour shifted by 2.6 um, which puts VSS M9 straps on VDD.

.. list-table:: The seam check of release-1.2 (own-checks-9, 636 s)
   :header-rows: 1

   * - Rule
     - Engine alone
     - Pair
     - Seam
   * - ``ACTIVE.LUP.1``
     - 70
     - 70
     - not judged
   * - ``LIG.LISD.S.7``
     - 24
     - 48
     - 0
   * - ``LIG.S.4-5``
     - 628
     - 1,256
     - 0
   * - ``M1.S.2``
     - 633
     - 1,266
     - 0
   * - ``M4.S.3``, ``M4.S.4``
     - 6, 6
     - 12, 12
     - 0
   * - ``M4.S.5``
     - 98
     - 196
     - 0
   * - ``M5.S.5``
     - 8
     - 16
     - 0
   * - ``V0.S.1``
     - 6
     - 12
     - 0
   * - ``V2.M3.AUX.2``
     - 1,348
     - 2,627
     - 0
   * - ``V4.M5.AUX.2``
     - 3,256
     - 6,414
     - 0
   * - ``V5.M6.AUX.2``
     - 1,380
     - 2,760
     - 0
   * - ``V6.M7.AUX.2``
     - 1,456
     - 2,912
     - 0
   * - ``V7.M8.AUX.2``
     - 3,960
     - 7,920
     - 0

Every rule in the table is one that stock blocks break and sign-off's
``drc`` does not judge. The nets trace found no short and no shape beyond
the south edge without the neighbour's shape of its net.

What was not checked:

- The router row's side of the north edge, and whatever stands west and
  east of the engine. Our shapes stay inside those edges, and the M7 signal
  pins and M8 supply pins touch them.
- ``ACTIVE.LUP.1`` at the seam. It looks up to 30 um for a tap, well past a
  window's border, so it marks most windows of the engine alone and of the
  pair alike. It is counted and not judged. The neighbour adds only taps
  and mirror images of our devices, so it cannot take a tap away.
- An LVS of the pair. The net trace above covers the supply shapes at the
  seam.

Sign-off's ``drc`` judges the partition edges inside the engine on the top,
as for any other place in it. Its output says how many
10 um windows it judged (225 of the top's 1,122), but neither its report
nor the layout file that it leaves for each window, which spans the whole
die, gives a window's place. We therefore cannot count how many windows of
release-1.0, review-1 or release-1.1 touch a partition's edge, and the
folders of the first two are no longer on the build machine.

Pins
~~~~

Positions are in um from the lower left corner. Generated by
``flow/handoff_tables.py`` from the LEF of each folder.

.. list-table:: ``tqr_engine``
   :header-rows: 1

   * - Interface
     - Pins
     - Direction
     - Count
     - Side
     - Layer
     - Span (um)
   * - Clock
     - ``clk``
     - input
     - 1
     - north
     - M7
     - x 330.3
   * - Reset
     - ``rst_n``
     - input
     - 1
     - north
     - M7
     - x 326.4
   * - Scan
     - ``scan_en``
     - input
     - 1
     - north
     - M7
     - x 179.9
   * - Scan
     - ``scan_in``
     - input
     - 24
     - north
     - M7
     - x 145.0 to 147.5, 442.4 to 442.8, 510.7 to 511.6
   * - Scan
     - ``scan_out``
     - output
     - 24
     - north
     - M7
     - x 146.1 to 147.0, 214.4 to 214.8, 441.9 to 442.3, 509.7 to 510.6
   * - Stream in
     - ``s_axis_tdata``
     - input
     - 256
     - north
     - M7
     - x 283.8 to 316.4
   * - Stream in
     - ``s_axis_tlast``
     - input
     - 1
     - north
     - M7
     - x 316.6
   * - Stream in
     - ``s_axis_tready``
     - output
     - 1
     - north
     - M7
     - x 316.7
   * - Stream in
     - ``s_axis_tvalid``
     - input
     - 1
     - north
     - M7
     - x 316.8
   * - Stream out
     - ``m_axis_tdata``
     - output
     - 256
     - north
     - M7
     - x 337.6 to 370.2
   * - Stream out
     - ``m_axis_tlast``
     - output
     - 1
     - north
     - M7
     - x 330.4
   * - Stream out
     - ``m_axis_tready``
     - input
     - 1
     - north
     - M7
     - x 330.5
   * - Stream out
     - ``m_axis_tvalid``
     - output
     - 1
     - north
     - M7
     - x 330.6

.. list-table:: ``tqr_slice``, all on the east edge
   :header-rows: 1

   * - Interface
     - Pins
     - Direction
     - Count
     - Layer
     - Span (um)
   * - Bank read
     - ``bank_rd_data``, ``bank_rd_tag``, ``bank_rd_valid``
     - input
     - 256, 8, 1
     - M4, M6
     - y 3.1 to 19.7
   * - Bank write
     - ``bank_wr_data``, ``bank_wr_tag``, ``bank_wr_valid``
     - output
     - 256, 3, 1
     - M4, M6
     - y 20.0 to 36.3
   * - Broadcast
     - ``bcast_data``, ``bcast_valid``
     - input
     - 32, 1
     - M4, M6
     - y 0.9 to 3.0
   * - Clock
     - ``clk``
     - input
     - 1
     - M6
     - y 19.9
   * - Reset
     - ``rst_n``
     - input
     - 1
     - M4
     - y 19.8
   * - Control
     - ``ctl_col``, ``ctl_kind``, ``ctl_op``, ``ctl_refl``, ``ctl_valid``
     - input
     - 4, 2, 4, 4, 1
     - M4, M6
     - y 38.5 to 39.4
   * - Partials
     - ``part_data``, ``part_flag``, ``part_valid``
     - output
     - 32, 1, 1
     - M4, M6
     - y 36.4 to 38.5
   * - Scan
     - ``scan_en``, ``scan_in``
     - input
     - 1, 2
     - M4, M6
     - y 39.5 to 39.6
   * - Scan
     - ``scan_out``
     - output
     - 2
     - M4, M6
     - y 0.7
   * - Slice number
     - ``slice_id``
     - input
     - 3
     - M4, M6
     - y 0.8 to 0.9

.. list-table:: Supply straps
   :header-rows: 1

   * - Level
     - Layer
     - Straps
     - Count per rail
     - Least pitch (um)
   * - ``tqr_engine``
     - M9
     - vertical, full height
     - 53
     - 12.50
   * - ``tqr_engine``
     - M8
     - horizontal, pins at the west and east edges
     - 15
     - 10.80
   * - ``tqr_slice``
     - M7
     - vertical, full height
     - 13
     - 10.80

Clock
-----

``clk`` is the only clock, 1000 MHz or 900 MHz in the functional mode by
grade, and 100 MHz in scan shift. The timing views carry the clock latency
as minimum and maximum clock tree path tables on ``clk``, and serve both
grades. The port delays of the constraints count from the mean arrival at
the registers, and sign-off holds every port register within 5% of the
period (50 ps at 1000 MHz) of that mean at each corner. In release-1.6 the
farthest of the top's 801 port registers lay 29.3 ps from it at SS, and the
farthest of the partition's 10.6 ps. The layout's repair on the routed
database moves a port register's clock pin to a nearby leaf of its tree
when it lies more than 30 ps from that mean (record scoreboard-1).

.. list-table:: Clock latency (rising clock, 20 ps slew at ``clk``)
   :header-rows: 1

   * - Level
     - Corner
     - Timing view min (ps)
     - Timing view max (ps)
     - Sign-off mean (ps)
   * - ``tqr_engine``
     - SS
     - 244.4
     - 481.1
     - 431.9
   * - ``tqr_engine``
     - TT
     - 192.3
     - 374.0
     - 329.9
   * - ``tqr_engine``
     - FF
     - 162.2
     - 313.0
     - 272.0
   * - ``tqr_slice``
     - SS
     - 167.9
     - 198.9
     - 206.0
   * - ``tqr_slice``
     - TT
     - 125.2
     - 146.2
     - 148.0
   * - ``tqr_slice``
     - FF
     - 99.4
     - 117.8
     - 115.7

The partition's timing views were written in the flow's mode, with
``scan_en`` free, so they hold the shift paths as well, and a functional run
at the top times those paths too.

Power and supply
----------------

VDD and VSS come from flip-chip bumps on a 50 um pitch for each rail, 39 per
rail, onto the M8/M9 mesh. Sign-off's static drop analysis rests on these
assumptions:

- The supply is 0.70 V, as at the typical corner.
- Each rail is fed at 351 points along the M9 straps under the bumps' 16 um
  pads.
- Each tile bank draws 5 mW and the reflector bank 3 mW at 900 MHz, and
  5.56 mW and 3.33 mW at 1000 MHz, on top of the power of its own model.
- Each partition instance draws its own workload power (2.89 mW at 900 MHz,
  3.21 mW at 1000 MHz), spread over its M7 pins.
- The 3% static drop is shared as 2% for the top and 1% for each partition.

.. list-table:: Power at the sustained workload (``test=workload``, TT) and static drop
   :header-rows: 1

   * - Level
     - Grade
     - Power (mW)
     - Of it, SRAMs and partitions (mW)
     - Leakage (mW)
     - Worst drop
   * - ``tqr_engine``
     - 1000 MHz
     - 116.25
     - 98.95
     - 1.270
     - 1.42% (9.95 mV)
   * - ``tqr_engine``
     - 900 MHz
     - 104.68
     - 89.11
     - 1.270
     - 1.28% (8.98 mV)
   * - ``tqr_slice``
     - 1000 MHz
     - 3.21
     - 0
     - 0.013
     - 0.25% (1.76 mV)
   * - ``tqr_slice``
     - 900 MHz
     - 2.89
     - 0
     - 0.013
     - 0.23% (1.58 mV)

Leakage needs no activity, so it is taken from the hand-off timing sessions
(release-1.6), and is the same at both grades. The partitions' timing views carry no power, so the engine's
figure adds eight partitions to the top's.

.. list-table:: Leakage
   :header-rows: 1

   * - Corner
     - Partition (mW)
     - Top's own cells (mW)
     - SRAMs (mW)
     - Engine (mW)
   * - SS
     - 0.114
     - 0.680
     - 1.160
     - 2.752
   * - TT
     - 0.010
     - 0.100
     - 1.160
     - 1.342
   * - FF
     - 0.006
     - 0.060
     - 1.160
     - 1.266

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 4
cycles. The stream ports close one cycle after ``rst_n`` is first sampled low
and reopen 4 cycles after it is sampled high (*Yser-TQR interface*, Reset).

Scan
----

The engine has 24 mux-D chains. Chains 2s and 2s+1 run through partition s,
and chains 16 to 23 through the top's own flops. Hold ``scan_en`` at 1 to
shift at up to 100 MHz and at 0 in functional operation. The shift mode
times ``scan_en`` itself with 40% of the 10 ns period outside. The clock gates take
their test enable from ``scan_en``, so every flop shifts.

.. list-table:: Chains (release-1.6)
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Inversions
   * - 0, 2, ..., 14
     - 2,177
     - 2,193
   * - 1, 3, ..., 15
     - 2,178
     - 2,214
   * - 16 to 23
     - 1,365 (16, 18 and 21) or 1,366
     - equal to the length

Scan flops have only an inverted output, so every flop inverts. The
inverters that repair put on the chains add 16 inversions to each even
partition chain and 36 to each odd one. A value
reaches scan-out inverted when the count in ``scan/tqr_engine_flops.csv``
for its flop is odd. The tables are read from the final netlist, and
``make handoff`` fails if a chain meets a cell that is no scan flop, buffer
or inverter, or if a scan flop lies on no chain.

Estimates
---------

The SRAMs have a typical view only, which every corner uses. These figures
therefore rest on estimates:

- timing of paths into and out of the SRAMs at SS and FF, which are derated
  by 10% either way
- the top's power and leakage, in which each SRAM leaks as at TT (1.16 mW in
  all) and draws 5 mW or 3 mW in the drop analysis
- the top's static drop

Refreshing these notes
----------------------

After ``make signoff`` on a new layout:

- replace the tables of pins, supply straps, clock latency, leakage and
  worst slack with those in ``build/handoff/integration_tables.rst``;
- take the power and drop figures and the port register distances from the
  new sign-off runs;
- take the chain lengths from ``scan/tqr_engine_chains.csv``;
- update the run names and the commit at the head of these notes.
