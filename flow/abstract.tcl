source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set corner $::env(CORNER)
set views $level_dir/abstract
file mkdir $views
set_thread_count $threads

# One corner a session: with several loaded, each view gets the slow clock-to-output, which
# hides hold at the top. The driver is left out of the constraints, or it would enter every arc.
read_db $level_dir/8_final.odb
load_libraries $corner
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $level_dir/8_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
