Yser-TQR integration notes
==========================

The engine is delivered as one hard block, ``tqr_engine``, that holds eight
copies of the hardened partition ``tqr_slice`` and nine SRAM macros. The chip
places 32 copies in a column of strips, each between the NoC router row
(north) and the next engine (south).

Views
-----

``make handoff`` builds every view from a clean checkout, and ``make
signoff`` runs the sign-off of both levels, whose extraction gives the top's
hand-off netlist and parasitics. Paths are under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Partition
   * - GDS
     - ``flow/tqr_engine/8_final.gds`` (partitions merged)
     - ``flow/tqr_slice/8_final.gds``
   * - Abstract (LEF)
     - ``flow/tqr_engine/abstract/tqr_engine.lef``
     - ``flow/tqr_slice/abstract/tqr_slice.lef``
   * - Liberty, SS, TT and FF
     - ``flow/tqr_engine/abstract/tqr_engine_{SS,TT,FF}.lib``
     - ``flow/tqr_slice/abstract/tqr_slice_{SS,TT,FF}.lib``
   * - Netlist
     - ``flow/tqr_engine/views/tqr_engine.v``
     - ``flow/tqr_slice/8_final.v``
   * - Parasitics (SPEF per corner)
     - ``flow/tqr_engine/views/``
     - ``flow/tqr_slice/8_final.spef``, and per corner from the partition's sign-off run
   * - Constraints
     - ``constraints/tqr_engine.sdc``
     - ``constraints/tqr_slice.sdc``

The SDC reads the mode from ``SIGNOFF_MODE`` (``func`` or ``shift``). Times
are in ps and capacitances in fF.

Outline and pins
----------------

The die is 656.640 x 160.512 um. Stream, clock and reset pins lie in the middle
third of the north edge, on M7. Scan pins lie on the north edge
between the partitions and that middle third: chains 0 to 7 and 16 to 19 on
the west, the rest on the east. The south edge has no pins, so the next
engine can abut it.

Clock and reset
---------------

``clk`` is the only clock: 1.111 ns in the functional mode and 10 ns in scan
shift, with 33 ps of setup and 8 ps of hold uncertainty. The stream ports
carry 440 ps of input and output delay from the chip's side, counted from the
mean clock arrival at the engine's port registers, and the other ports 40%
of the period. ``rst_n`` is synchronous and active low, at least 4 cycles
long. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the cycle after
``rst_n`` is first sampled low, and the ports reopen in the fifth cycle after
it is sampled high.

Power
-----

VDD and VSS come from flip-chip bumps on a 50 um pitch for each rail, onto
the engine's M8/M9 mesh. M8 and M9 carry no signals. The engine's share of
the 3% static drop is 2% for the top and 1% for each partition. The SRAMs are
counted at 5 mW for each tile bank and 3 mW for the reflector bank.

Test
----

Full scan with mux-D flops, 24 chains: chain 2s and 2s+1 run through
partition s, and chains 16 to 23 through the top's own flops, each of at most
about 2,200 flops. Scan flops have only an inverted output, so a chain
inverts at every flop. Hold ``scan_en`` at 0 in functional operation.
Clock gates take their test enable from ``scan_en``.

Status
------

See the README for what is signed off. Figures that rest on the SRAMs'
typical-only timing views are estimates.
