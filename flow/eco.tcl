source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/7_route.odb
load_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# LAYOUT PROGRAM SETTINGS
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set out $reports/7_eco
report_worst_slack -max > $out.before.rpt
report_worst_slack -min >> $out.before.rpt
report_tns -min >> $out.before.rpt

# REPAIR ON THE ROUTED DATABASE
# The mean clock arrival that the port budgets count from moves once the tree's wires are
# extracted, so port paths are padded again here with the margin that the placed stages used.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
global_route -end_incremental
filler_placement [fill_masters $vt_list]
global_connect
check_placement -verbose

# ROUTE THE CHANGES
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/7_eco_antenna.rpt

write_db $level_dir/7_eco.odb
