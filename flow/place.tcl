source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
source flow/scan.tcl
set level_dir $build/$design
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/3_pdn.odb
load_libraries SS
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# LAYOUT PROGRAM SETTINGS
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN CHAINS
# Stitched by location once the flops have places, then placed again from there
set cut [expr {$level eq "partition" ? "y" : "x"}]
set lengths [scan_stitch $scan_chains $cut]
puts "place: scan chains of $lengths flops"
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file $lengths
close $chain_file

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan ports included, so they come after stitching.
buffer_ports -buffer_cell $port_buffer

# SECOND GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed 1

# REPAIR AND LEGALIZATION
# Setup is repaired against ideal clocks here, so that the report shows what is left for the RTL.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

write_db $level_dir/4_place.odb
write_def $level_dir/4_place.def
write_verilog $level_dir/4_place.v

# CENTER CONGESTION
if {$level eq "top"} {
    source flow/congestion.tcl
}
