Run place-1: first placement of both levels
===========================================

Both levels were synthesized and placed on the designed floorplan at 900 MHz,
with scan flops, clock gates, 5% OCV and 33 ps uncertainty, and timed at SS
with ideal clocks and placement parasitics. The RTL was that of the first
complete engine, before the FP adder and square-root changes of commit
bae5151.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Overflow (tracks)
   * - ``tqr_slice``
     - 18,642
     - 58% at start, 60.2% placed
     - +42.5
     - 0
     - not routed
   * - ``tqr_engine``, LVT and RVT
     - 44,577
     - 25.7% of rows
     - -80.8
     - -3.83
     -
   * - ``tqr_engine``, with SLVT
     - 44,577
     - 25.7% of rows
     - -57.5
     - -0.99
     - 1,978

With LVT and RVT alone the top missed by 81 ps. Allowing SLVT (4.3% of the
cells, under the 25% cap) took it to -57.5 ps, just short of the goal of
-56 ps for this stage. The worst paths were:

- ``u_reduce.g_level1[0]`` to ``g_level2[0].u_add.s1_sum``, -57.5 ps: about
  1,040 ps of logic in the adder's first stage and 115 um of wire between
  the levels.
- ``u_scalar.u_sqrt_div`` remainder step, -47 ps: a ripple chain through 25
  levels of logic.
- ``u_reduce.u_root.result`` to ``u_scale.s1_product``, -55 ps on an earlier
  RTL version.

Fix. The adder's 28-bit add moved to its second stage, and the square-root
step got kept prefix adders (commit bae5151, unplaced step slack 82 to 203
ps). Both keep their latencies and bits.

Global route of the top found 1,978 tracks over the router's derated capacity,
all in the two edge channels beside slices 1, 2, 5 and 6, where the partition
buses, feeders 1 and 6 and the first tree levels meet. M6 use over the banks
stayed below 45% (bank 1 43.7%, bank 6 43%), so the bank order of the plan
keeps the macro row clear (R6). The edge channels are the next fix.

Early sign-off passed its five checks on both placed DEFs, and the floorplan
check passed every item (it fails on a copy with bank 1 flipped to MY).
