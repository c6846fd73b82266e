Run grade-1: both levels at 1.000 ns with the flow unchanged
===========================================================

The first two layouts of the 1000 MHz grade. Sources as folded at commit
deb47aa, with only the constraints' period lowered to 1000 ps in the flow
(the change that commit ea87329 makes). Each level went through synthesis,
placement, clock tree, routing and the final stage, and the partition then
through sign-off against the 1000 MHz limits (``tqr_slice_1000``). Eight
threads, build folder of its own.

Placement and routing
---------------------

Synthesis at 1.000 ns gave the partition 19,104 cells (18,595 at 1.111 ns)
and repair moved 5,587 of the placed cells to LVT, against 2,258 at 1.111
ns. No stage needed SLVT. Both levels met timing at every stage of the
flow's own reports (SS, ideal clock at placement, extracted after routing):

.. list-table::
   :header-rows: 1

   * - Level
     - Placement, setup (ps)
     - Routed, setup (ps)
     - Routed, hold (ps)
     - Worst routed path
   * - ``tqr_slice``
     - +43.6
     - +24.4
     - +12.5
     - FMA stage 3 leading-zero count into the result
   * - ``tqr_engine``
     - +15.1
     - +4.6
     - +12.6
     - ``s_axis_tvalid`` into the skid buffer's data enables

At the top the two worst classes were the stream ports' handshakes. The
path from ``m_axis_tready`` into ``u_stream_out.m_axis_tdata[205]`` (+5.8
ps) carries six hold buffers on the input's trunk, about 200 ps, which
hold repair put in for the output registers whose clock arrives later
than the mean that the port's -min delay counts from. ``s_axis_tvalid``
enables all 512 flops of the input skid buffer.

The partition's path classes after routing, below 50 ps (layout
program's timer, which reads 4 to 5 ps below sign-off's)::

    tqr_slice func SS, period 1000.000000 ps, endpoints below 50 ps of setup slack: 135
    u_fma0                          50       24.4  u_fma0.s3_lead[5]$_DFF_P_/QN -> u_fma0.result[22]$_DFF_P_/D
    u_fma1                          51       26.6  a_operand[34]$_SDFF_PP0_/QN -> u_fma1.s1_product[39]$_DFF_P_/D
    u_pair_adder                    30       31.7  u_pair_adder.s1_y_ext[0]$_DFF_P_/QN -> u_pair_adder.result[23]$_DFF_P_/D

Sign-off of the partition
-------------------------

``signoff run signoff/tqr_slice_1000.toml`` on this partition::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 5751.9 (at most 5656)
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=19104 die_area_um2=5751.9 ... period_ns=1 setup_slack_ns=0.03211 hold_slack_ns=0.012025
    SIGNOFF FAIL tqr_slice_1000 (not signed off): 26 passed; failed: goals, record

Timing, clocks, electrical rules, routing, DRC, LVS, power and drop all
passed. The outline did not: the floorplan script derived the slab from
the synthesized cell area at 58%, so the larger 1000 MHz synthesis gave a
larger die (142.656 x 40.320 um). The record check had no row for the new
configuration yet.

Fix
---

The outline is frozen, as the grade requires. The partition's settings
now give it (140.928 x 40.128 um) and the floorplan script builds on it,
and the floorplan check fails a partition whose die differs (commit
ea87329). The cells with scan flops then start at 58.8% of the core. The top, whose strip
is built from the partition's size, was not signed off on this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 1.111 ns
     - grade-1 at 1.000 ns
   * - Partition setup at SS (sign-off)
     - +37.4 ps
     - +32.1 ps
   * - Partition hold at FF (sign-off)
     - +10.8 ps
     - +12.0 ps
   * - Partition synthesized cells
     - 18,595
     - 19,104
   * - Partition cell area
     - 3,479.2 um2
     - 3,578.0 um2
   * - Partition die
     - 5,655.2 um2
     - 5,751.9 um2 (outline not yet frozen)
   * - Partition workload power
     - 2.80 mW at 900 MHz
     - 3.20 mW at 1000 MHz

Second layout, on the frozen outline
------------------------------------

Commit ea87329 rebuilt both levels (partition 3 minutes, top 12 minutes).
The partition's routed setup rose to +31.1 ps and hold to +13.2 ps in the
flow's report. The top, now on the partition's own outline again, routed at
+19.5 ps. Its path classes below 30 ps, SS, functional mode::

    tqr_engine func SS, period 1000.000000 ps, endpoints below 30 ps of setup slack: 47
    u_reduce                        23       19.5  u_reduce.g_level1[2].u_add.s1_y_ext[3]$_DFF_P_/QN -> u_reduce.g_level1[2].u_add.result[18]$_DFF_P_/D
    u_stream_in                     10        2.7  s_axis_tvalid -> u_stream_in.buffer_data[1][212]$_DFFE_PP_/D
    u_stream_out                     8        8.5  m_axis_tready -> u_stream_out.m_axis_tdata[88]$_DFFE_PP_/D

These were timed with the ready inputs at 400 ps outside. The review of
the grade's plan then showed that the requirements give the ready signals
the stream's 440 ps (design review G1), which leaves ``m_axis_tready``
31.5 ps short on this layout, and that ``s_axis_tvalid`` enables all 512
skid-buffer flops (G4). Both handshakes were restructured in the RTL
without a change of cycle behaviour, for run grade-2.
