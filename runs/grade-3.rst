Run grade-3: the top's pins back where release 1.2 had them
===========================================================

While the integration notes were refreshed from grade-2's hand-off
folders, the top's abstract showed 521 of its 569 signal pins away from
release 1.2's places, by up to 32.8 um along the north edge. The pin placer
had put them in the middle third as the floorplan asks, but in an order
that followed the new netlist: ``s_axis_tdata`` moved 10 um east, and
``s_axis_tlast``, ``s_axis_tready`` and ``s_axis_tvalid`` went from the
east end of their bus to the west end. The router row and the engines in
the column are built against release 1.2's pins, so grade-2's top could
not stand as a drop-in block. The partition's 617 pins had not moved,
since its script places them in a fixed order.

Fix
---

``flow/pin_table.py`` wrote the box of each of the top's signal pins from
release 1.2's abstract into ``flow/tqr_engine_pins.tcl``, and the floorplan
script now places every top pin from that table (commit 5a281b9). The first
try used ``place_pin`` with the box's centre and size. It rounded the
boxes, which are an odd number of grid steps high, about their centres, so
each ended 1 nm above the die, and that layout routed at +1.5 ps. The boxes
now go into the database as they stand in the table.

Result
------

All 571 pin boxes of the new top's DEF equal release 1.2's, supplies
included. The partition's layout did not change. The flow's own report
after routing, at SS:

.. list-table::
   :header-rows: 1

   * - Top
     - grade-2 (placed pins)
     - grade-3 (release 1.2's pins)
   * - Routed setup
     - +45.6 ps
     - +42.0 ps
   * - Routed hold
     - +12.7 ps
     - +12.5 ps
   * - Cell area of the design
     - 78,827 um2
     - 78,863 um2

Sign-off of this layout was left to run release-1.3, which builds the same
layout from a clean checkout.
