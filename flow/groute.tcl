source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/5_cts.odb
load_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# LAYOUT PROGRAM SETTINGS
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/6_groute_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# Slew and load were repaired at placement. A second design repair on global routes buffers the
# nets over the SRAMs for crosstalk, which no limit asks for: at the top it added 14,699 buffers
# and overflowed the center.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion.rpt
check_placement -verbose

# ANTENNAS
check_antennas -report_file $reports/6_groute_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_clock_skew > $reports/6_groute_skew.rpt
report_tns > $reports/6_groute.summary.rpt
report_wns >> $reports/6_groute.summary.rpt
report_worst_slack -max >> $reports/6_groute.summary.rpt
report_worst_slack -min >> $reports/6_groute.summary.rpt
report_design_area >> $reports/6_groute.summary.rpt

write_guides $level_dir/6_groute.guide
write_db $level_dir/6_groute.odb
