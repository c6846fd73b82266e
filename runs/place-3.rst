Run place-3: synthesis margins for the top
==========================================

After the routed top of signoff-top-2 missed setup on the tree root's result
into the tau multiply, the top was rebuilt from a clean build folder and read
at each stage. Synthesis had timed every top path as met (5 to 7 ps to
spare by its own estimate of the layout), yet placement read the
reflector-loop arithmetic 80 to 100 ps late:

::

  u_reduce.g_level1[2].u_add.result[1]   -> u_reduce.g_level2[1].u_add.s1_y_ext[0]  -81.79
  u_reduce.u_root.result[8]              -> u_reduce.u_scale.s1_product[44]         -51.01
  u_reduce.g_level1[0].u_add.s1_y_ext[2] -> u_reduce.g_level1[0].u_add.result[29]   -47.97
  u_stream_in.read_slot                  -> u_stream_in.checked_error[1]            -41.68

These paths are about 30 cells deep, in LVT, RVT and SLVT cells, with little wire.
Synthesis fills each stage up to the clock and recovers area on it, and the
layout's wires and repair then cannot win back the difference.

We first tried an RTL change of the multiply, as planned. In a synthesis of
the multiplier alone, behind input registers, its first stage was written
as (a) the full 24 x 24 product, (b) two 24 x 12 products added in the
second stage, and (c) partial products reduced to carry-save form by
written-out rows of full adders, added in the second stage. Asked for a
650 ps and a 750 ps clock, (a) reached 673 ps and 780 ps, (b) only 7 ps
better, and (c) 790 ps at 750, because written-out adder rows are not
rebuilt into a fast tree. The product fits well inside the cycle when
synthesis is asked for it, so the RTL was left as it was and the fix went
into the synthesis settings of the top (``flow/tqr_engine.cfg.tcl``):

- a late derate of 1.10 for synthesis, 5% above the constraints' derate;
- 100 ps more on every FP adder's second stage (``*u_add.result*``);
- 350 ps more on the multiply's first stage. Its second stage had 199 ps to
  spare after routing.

The partition keeps its settings, and its layout came out unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - 150 ps on the multiply
     - with the 1.10 derate
     - place-3
   * - Top cells after synthesis
     - not recorded (46,335 with the settings of place-2)
     - 46,473
     - 46,776
     - 46,741
   * - Placed WNS at SS, functional, ideal clock (ps)
     - -102.9
     - -81.8
     - -54.8
     - -7.3
   * - Placed TNS (ns)
     - -1.32
     - -1.51
     - -0.43
     - -0.016
   * - Global-route overflow at placement (tracks)
     - 7
     - 2
     - 7
     - 5
   * - Worst functional path after routing, flow's report (ps)
     - -42.0 (sign-off)
     - not routed
     - -40.8 (root into multiply)
     - +12.6 (tree level 2 into root)

Place-3 is the layout that signoff-top-3 to signoff-top-5 judged. The highest M6 use over a
bank at placement is 43.4% (bank 1), and the reflector bank has 36.1%. The
SLVT share is 3.1% of the top's placed cells, and the floorplan check passed
on both levels.

The flow's own mode leaves ``scan_en`` free at the functional period, so
that repair buffers it. In that mode the flow's final report shows the
input ``scan_en`` reaching the partitions' ``scan_en`` pins up to 46 ps late.
In the sign-off modes ``scan_en`` is held by case analysis, and the shift
clock is 10 ns, so these paths are timed at the test clock only. They stand
in the flow's reports and are not mended.
