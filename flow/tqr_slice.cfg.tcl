# DESIGN
set design tqr_slice
set level partition
set vt_list {LVT RVT}
set macros {}
set blocks {}

# SYNTHESIS
set synth_path_margins {}

# FLOORPLAN
# The outline frozen with the RTL: 58% starting utilization of release 1.0's synthesized cells with
# scan flops, in the slab shape that four slabs stacked on each side of the center need
# (specification, Floorplan).
set outline {140.928 40.128}
set core_margin {0.540 0.540 0.540 1.620}  ;# bottom top left right, pins on the right
set track_step 0.192                        ;# common step of the M4 and M6 tracks

# Pins on the inner short edge, north to south in the order that meets the center. Write words
# lie above read words because each SRAM has its read data below its write data, so the two
# buses do not cross in the channel.
set pin_layers {M4 M6}
set pin_order {
    scan_en scan_in* ctl_* part_* bank_wr_* clk rst_n bank_rd_* bcast_* slice_id* scan_out*
}

# POWER
set supply_pin_layer M7

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_L
set signal_layers M2-M6
set place_density 0.70
set tap_distance 25
set scan_chains 2

# CHECKS
set utilization_max 0.70
set slvt_share_max 0.20                 ;# 5 points under the specification's 25%
set scan_chain_max 2200                 ;# about 2,000 flops a chain

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_skew_max 30                  ;# ps, the sign-off bound on port registers
set setup_margin 10                    ;# ps
set hold_margin 10                     ;# ps, hold inside a block reads 4 to 6 ps worse in flat timing

# ROUTING
set clock_layers M4-M6
set route_adjustments {M2-M6 0.10}
