Run place-4: the top on the grid that the grid script draws
===========================================================

Until this run the top's grid script drew its M5-to-M8 via stacks with V6
cuts 34 nm apart, against the 45 nm of ``V6.S.1-2-3``, and the ECO stage
spread them on the routed database. The grid script now draws the 78 nm cut
pitch of the partition's grid (``flow/pdn.tcl``), and the ECO stage no longer
edits the grid. The via shapes move the top's placement, and with the flow
otherwise unchanged the routed top read:

::

  scan_en (port, flow mode)               -> u_slice[7]/scan_en                        -48.38
  u_slice[6]/bank_wr_valid                -> g_feeder[6].u_feeder.sram_wdata[99]       -28.04
  u_reduce.u_root.result[15]              -> u_reduce.u_scale.s1_product[41]           -27.90
  u_sequencer.u_loop.read_pointer[1]      -> u_sequencer.u_loop.longest[3]             -26.39

Diagnosis
---------

We read these paths at placement (ideal clocks) and after routing.

- The placed top missed by 15.5 ps, all on the tau multiply's first stage
  (``s1_product``). Its worst path is 22 cells deep, and four of them are
  the kit's full-adder cell ``FAx1`` at 73, 102, 131 and 73 ps, a third of
  the path. Synthesis maps the multiply's partial-product tree onto that
  cell, and the layout's repair resizes it but has nothing faster of the
  same function.
- In the flow's own mode ``scan_en`` is timed at the functional period with
  40% of it outside. It was the worst path of every repair
  (``The worst path runs from scan_en to u_slice\[7\]/scan_en, with slack
  -38.366`` at placement), and the repair stopped on it
  (``Unable to repair all setup violations``) with the multiply and the loop
  monitor still open behind it. In the sign-off modes of this run
  ``scan_en`` was held by case analysis, in the shift mode as well, so no
  sign-off mode timed it. The shift mode has timed it at 10 ns since
  release 1.4 (record scoreboard-1).
- Slice 6's write-back valid fans out to the write-data muxes of feeder 6
  through a chain of six ``BUFx3`` stages, and the hold repair had added
  eight buffers (300 ps) in front of the capturing register. Neither the
  feeder lane nor the partition's output buffering was at fault: the path
  comes back with +67 ps once the repair is free to work on it (below).
- The loop monitor's pointer-to-maximum path has 105 ps to spare or more in
  every layout below but the first, which points to the stopped repair too.

Fixes
-----

- The top's synthesis and repair no longer use ``FAx1``
  (``flow/tqr_engine.cfg.tcl``). Adder trees are built from XOR and majority
  gates instead, and the top's synthesized cell count rose from 46,741 to
  47,316.
- In the flow's own mode ``scan_en`` gets no outside delay
  (``constraints/tqr_engine.sdc``). The sign-off modes keep the 40% budget.
- Repair may spend area on speed at the top (area price 20, against the
  program's 1.2), because the center has more room than its logic needs.
  The setting reaches the layout program through its repair hook
  (``tools/``).

Each was tried at placement before the full layout was built. The area price
alone, with the ``scan_en`` change, moved the placement and read -30.2 ps at
placement, while the full-adder bar gave +64.7 ps with it and a clean
routing. The same run without the area price gave 6.7 ps less after
routing, at 0.35% less area, so the price was kept.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS, functional)
     - place-3 layout, ECO-spread grid
     - legal grid alone
     - with the ``scan_en`` change and the area price
     - with the full-adder bar, no area price
     - place-4, all three
   * - Placed WNS, ideal clock (ps)
     - -7.3
     - -15.5
     - -30.2
     - +70.8 (repair's own figure)
     - +64.7
   * - After the clock tree (ps)
     - not recorded
     - not recorded
     - not built
     - +4.1
     - +13.5
   * - After global routing (ps)
     - not recorded
     - not recorded
     - not built
     - +9.5
     - +29.2
   * - After routing and ECO (ps)
     - +12.6
     - -48.4 (-28.0 without ``scan_en``)
     - not built
     - +28.1
     - +34.8
   * - TNS after routing (ns)
     - 0
     - -0.63
     - not built
     - 0
     - 0
   * - Hold at FF after routing (ps)
     - not recorded
     - +12.9
     - not built
     - +13.9
     - +13.0
   * - Design area with macros (um^2)
     - not recorded
     - 79,837
     - not built
     - 79,792
     - 80,071

On the place-4 layout the three paths of the table above have +67.5 ps
(slice 6's write-back valid, now worst into ``u_stream_in``), +129.0 ps (tau
multiply) and +197.1 ps (loop monitor) in the flow's final timing. The
global route at placement overflowed by 7 tracks over the adjusted capacity
("all have free tracks"), the highest M6 use over a bank is 50.7% (bank 6),
and detailed routing ended with 0 violations and 0 antenna violations.

Sign-off on this layout is recorded in the runs that follow. The partition
is unchanged by this run.
