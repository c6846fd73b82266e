# DESIGN
set design tqr_engine
set level top
# With LVT and RVT alone the scalar unit and the tree missed by 81 ps after placement; SLVT,
# held to a quarter of the cells, took that to 45 ps with 4% of the cells.
set vt_list {LVT RVT SLVT}
set macros {fakeram7_256x256 fakeram_256x128}
set blocks {tqr_slice}

# SYNTHESIS
# The kit's full-adder cell takes 75 to 130 ps a stage, and four of them stood on the tau
# multiply's worst path. Without it the adder trees are built from faster XOR and majority gates.
lappend dont_use FAx1_*
# Placement read the tree's adders, the tau multiply and the scalar unit 80 to 100 ps late where
# synthesis had timed them as met, so synthesis times the top with a late derate 5% above that of
# the constraints. The adders' second stages and the multiply's first stage, which takes the whole
# 24 x 24 product, still came out 20 to 40 ps late after routing, and get further margins in ps.
# The multiply's second stage had 199 ps to spare.
set synth_late_derate 1.10
set synth_path_margins {
    u_reduce.u_scale.s1_product*  350
    *u_add.result*                100
}

# FLOORPLAN
# West half from the edge inward, each bank with its orientation. A channel follows the partitions
# and each MY bank, so every channel is faced by the pins of the banks beside it. The east half
# mirrors it with banks 6 5 7 4 and R0 and MY swapped.
set bank_order {1 R0 2 MY 0 R0 3 MY}
set bank_mirror {1 6 2 5 0 7 3 4}
set channel_width 12.0       ;# edge, middle and inner channels
set middle_margin 10.0       ;# each side of the reflector bank
set macro_halo 2.0
# North pins on M7 alone: the M5 straps of the grid cross the north edge every 5.4 um, and pins
# on M5 next to them left spacing faults that no route could mend.
set pin_layers_north {M7}

# Guides for the data flow: each feeder's registers in a lane along its bank's pins
set feeder_pattern {*u_feeder*}

# POWER
set mesh_layers {M8 M9}

# Flip-chip bumps for the drop analysis: sources along the M9 straps under each pad
set bump_layer M9
set bump_pitch 50.0                    ;# um, each rail
set bump_pad 16.0                      ;# um
set source_step 2.0                    ;# um between points along a strap
set source_size 0.5                    ;# um
set supply_volts 0.70                  ;# typical corner, as sign-off judges the drop

# PLACEMENT
# The center has more room than its logic needs, so repair may spend area on speed: 1% of the
# period is worth 20% of area far from the target, against the program's 1.2%.
set area_per_period 20
set port_buffer BUFx4_ASAP7_75t_L
set signal_layers M2-M7
set place_density 0.60
set tap_distance 25
set scan_chains 8

# CHECKS
set utilization_max 0.60
set slvt_share_max 0.20                 ;# 5 points under the specification's 25%
set scan_chain_max 2200                 ;# about 2,000 flops a chain

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_skew_max 30                  ;# ps, the sign-off bound on port registers
set setup_margin 10                    ;# ps
set hold_margin 10                     ;# ps

# ROUTING
# M6 carries every bus over the SRAMs, the only east-west layer there, and M7 the north-south
# runs at the center's edges, so the router keeps less of their tracks in hand than below.
set clock_layers M4-M7
set route_adjustments {M2-M5 0.25 M6-M7 0.10}
