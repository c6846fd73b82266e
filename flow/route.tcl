source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/6_groute.odb
load_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILLERS
# Every row gap is filled before detailed routing. Decap cells carry M1 shapes, and placed after
# the route they could break spacing to its wires.
filler_placement [fill_masters $vt_list]
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $reports/7_route_antenna.rpt

write_db $level_dir/7_route.odb
