source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
file mkdir $level_dir/synth

# LIBRARIES
# Standard cells first, since the first library sets the units, then blocks and SRAMs.
read_lef $tech_lef
foreach lef [cell_lefs $vt_list] { read_lef $lef }
foreach lib [cell_libs SS $vt_list] { read_liberty $lib }
foreach block $blocks { read_liberty $build/$block/abstract/${block}_SS.lib }
foreach master $macros { read_liberty [macro_lib $master] }
# The RTL's own ICGx1 clock gates stay usable, so that they raise no warning.
set_dont_use [concat [lsearch -all -inline -not $dont_use ICG*] {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
# Partitions stay instances and are timed by their Liberty views.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [lsort [glob $rtl_dir/*.sv]]
foreach block $blocks { read_rtl -blackbox $block }
read_rtl -top $design {*}$sources

# RULES
# Registers pair by name with the RTL, hold their own value, and stay even when constant or equal,
# so that the equivalence and RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff constraints/$design.sdc
# A level's own margins for synthesis alone; a level without a derate of its own keeps that of
# its constraints.
if {[info exists synth_late_derate]} {
    set_timing_derate -cell_delay -late $synth_late_derate
    set_timing_derate -net_delay -late $synth_late_derate
}
foreach {registers margin} $synth_path_margins {
    set_path_margin $margin -to [get_cells $registers]
}

# BUILD
set_thread_count $threads
synthesize -stages $level_dir/synth/stages
report_results > $level_dir/synth/results.rpt
report_cell_usage > $level_dir/synth/cells.rpt
report_checks -path_count 20 > $level_dir/synth/paths.rpt
write_netlist $level_dir/1_synth.v
