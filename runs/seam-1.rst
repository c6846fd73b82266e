Run seam-1: the engine's edges and the seam to the next engine
==============================================================

The chip places 32 engines in a column, each between its router row (north)
and the next engine (south). Release 1.0 had shapes up to 0.023 um below the
top's south edge, and no DRC had been run on two abutted engines. We listed
every shape of both levels' GDS beyond its outline, decided which of them
the seam is meant to share, and checked the seam with the kit's DRC deck.
The layouts were rebuilt on this machine from commit 8e9f188, whose flow is
that of release 1.0 (the top's flow report read the same +34.82 ps setup
and +13.00 ps hold after routing).

Shapes beyond the outlines
--------------------------

``flow/edges.py list`` walks the whole GDS tree, partitions included, and
names each shape's layer, owner and net (from the DEF). The partition has
no shape beyond any edge, and the top none beyond its north, west or east
edge. Below the south edge, between the partitions (x 142.938 to
513.702 um):

.. list-table:: The top's south edge, release 1.0's flow
   :header-rows: 1

   * - Shapes
     - Layers
     - Net
     - Beyond the edge
     - Drawn by
   * - The kit's cells in the bottom row
     - GATE, GCUT, LIG, V0, M1
     - VSS on M1
     - up to 0.022 um
     - The cells' own layouts, placed in the row that ``flow/floorplan.tcl`` starts on the edge
   * - Follow-pin rail and its V1 cuts
     - M1, V1, M2
     - VSS
     - 0.009 um
     - ``flow/pdn.tcl``, top grid
   * - Stacks from the rail to the 69 VSS straps on M5, and the straps' ends
     - V2, M3, V3, M4, V4, M5
     - VSS
     - up to 0.023 um
     - ``flow/pdn.tcl``, top grid (M2 to M5 connections)
   * - M9 straps and the supply pins on them, 53 a net
     - M9
     - VDD, VSS
     - 0.009 um
     - ``flow/pdn.tcl``, top grid: the grid runs them to the rail's outer edge

The neighbour stands in MX, so the first three classes meet their own
mirror images, as two rows of the core meet, and we kept them as the
seam's design. The M9 straps meet the neighbour's straps of the same net
as well, but their 0.009 um also put the abstract's 106 M9 pin boxes
below its outline. ``flow/pdn.tcl`` now cuts the M9 straps and their pins
back to the south edge, after the grid is drawn. The top's flow then read
the same +34.82 ps and +13.00 ps, and no M9 shape or LEF pin lies beyond
the outline. ``flow/edges.toml`` holds the three remaining classes, and the
routed levels' check (``make check-final``) fails on any other shape
beyond an edge. ``make bad-edges`` showed it failing on an M5 box beyond
the north edge, an M7 box beyond the south edge and an M2 box beyond the
partition's west edge.

Seam check
----------

``flow/seam.py`` places the engine's GDS twice as the chip does, in R0 and
in MX below it, and runs the platform's KLayout DRC deck along the seam,
then the same windows of the engine alone. It also traces the nets that
meet there from the DEF. The first attempts decided how it runs:

- The deck on the whole band (656 x 6 um) as one hierarchical layout was
  stopped after 20 minutes, still in the front-end rules on one core. The
  band is now cut into 66 windows of 10 um, 12 at a time.
- With hierarchical windows the pair had 1,589 ``V2.M3.AUX.2`` and 2,258
  ``V4.M5.AUX.2`` markers against 1 and 2 for the engine alone. The deck
  reports a marker inside a cell once, in that cell's own frame, so such
  counts and places cannot be compared. Every window is now read flat,
  with a 1 um border, and only markers centred in it count.
- Flat, 70 ``ACTIVE.LUP.1`` areas of the pair were not covered by the
  engine's own and their mirror images. That rule looks up to 30 um for a
  tap, so inside a window of 12 um it marks nearly everything in both runs
  and says nothing about the seam. It is now counted and not judged. Two
  ``M4.S.5`` markers lay on the band's lower edge, whose mirror images on
  the upper edge were left out, so the band is now closed at both edges.

The check then passed, before and after the M9 change, with the same
markers. After it (678 s):

::

  seam: tqr_engine with its neighbour in MX, 66 windows of 10 um along the south edge, y -3 to 3 um, each read with a 1 um border
  rule                    alone     pair   seam
  ACTIVE.LUP.1               70       70      -
  LIG.LISD.S.7               24       48      0
  LIG.S.4-5                 628     1256      0
  M1.S.2                    633     1266      0
  M4.S.3                      6       12      0
  M4.S.4                      6       12      0
  M4.S.5                     98      196      0
  M5.S.5                      8       16      0
  V0.S.1                      6       12      0
  V2.M3.AUX.2              1348     2627      0
  V4.M5.AUX.2              3256     6414      0
  V5.M6.AUX.2              1380     2760      0
  V6.M7.AUX.2              1456     2912      0
  V7.M8.AUX.2              3960     7920      0
  nets: 10991 shapes beyond the south edge, 9 vias near an edge without one net, judged as nets of their own
  seam PASS: 0 seam markers, 0 net faults, 678 s

Every rule with markers is one that stock blocks break and sign-off does
not judge (run review-1 lists the same rules). The pair has twice the
engine's markers, less 69 ``V2.M3.AUX.2`` and 98 ``V4.M5.AUX.2`` markers,
which we did not locate. The
nine vias without one net lie at the north pins, where sign-off's checks
of the top judge them, and are kept apart from every net of the
neighbour.

Bad inputs (``make bad-seam``):

- The neighbour in R0, its north edge on our south edge: FAIL with 10,991
  net faults (every shape beyond our south edge meets nothing of its net)
  and 8,283 seam markers, among them 106 ``M9.S.8`` at the ends of the M9
  straps and 14 ``M4.S.1`` at the neighbour's north pins. 573 s.
- The neighbour in MX shifted 2.6 um west to east, the distance from a VDD
  strap on M9 to the next VSS strap: FAIL with a short of our VDD straps
  on M9 to the neighbour's VSS straps, 762 shapes beyond the south edge
  that meet nothing of their net, and 51,946 seam markers, since the two
  bottom rows' gates, gate cuts and V1 cuts no longer line up
  (``GATE.S.1``, ``GATE.W.1``, ``V1.S.1`` and others). 610 s.

Both runs above used the check of the release commit. An earlier run of
the shifted neighbour, before that commit, also failed, but its report
listed only the first 40 net faults, all of them unmatched shapes, so
``make bad-seam`` did not find the short in it. The report now lists
shorts first and counts each kind.

Not checked: the router row's side of the north edge and whatever stands
west and east, an LVS of the pair, and ``ACTIVE.LUP.1`` at the seam. The
net trace reads only the top's own wires and grid vias, not the cells'
shapes, and judges each merged shape of a net on a layer as one, so a part
of a merged shape that meets nothing is not seen by it when another part
of the same shape meets the neighbour. A via that it cannot give one net
keeps a name of its own, and the same via of the mirrored neighbour takes
the same name, so the two would count as one net. The DRC windows and the
edge classes cover the shapes themselves.
