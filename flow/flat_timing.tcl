source flow/platform.tcl
source flow/tqr_engine.cfg.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "8_final"}]
set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build/flat"}]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} { set_thread_count $threads }    ;# sta has no thread setting

# Netlist and parasitics of a level at a corner. Sign-off's are taken where it has extracted them
# from the current final layout, and the flow's own otherwise. A placed level has no parasitics.
proc level_views {design run stage corner} {
    global build
    set layout $build/$design/8_final.def
    set netlist $run/layout/final.v
    set spef $run/parasitics/$corner.spef
    if {$stage eq "8_final" && [file exists $netlist] && [file exists $spef] && [file exists $layout]
        && [file mtime $netlist] >= [file mtime $layout]} {
        return [list $netlist $spef]
    }
    set netlist $build/$design/$stage.v
    set spef [expr {$stage eq "8_final" ? "$build/$design/8_final.spef" : ""}]
    foreach file [concat $netlist $spef] {
        if {![file exists $file]} { error "flat timing: missing $file" }
    }
    return [list $netlist $spef]
}

set signoff_runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "build/signoff"}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1000}]
set top_run [expr {[info exists ::env(SIGNOFF_TOP_RUN)] ? $::env(SIGNOFF_TOP_RUN) : "top_1000"}]
set slice_run [expr {[info exists ::env(SIGNOFF_SLICE_RUN)] ? $::env(SIGNOFF_SLICE_RUN) : "slice_1000"}]
lassign [level_views tqr_engine $signoff_runs/$top_run $top_stage $corner] top_netlist top_spef
lassign [level_views tqr_slice $signoff_runs/$slice_run 8_final $corner] slice_netlist slice_spef
puts "flat timing $grade MHz $mode $corner: top $top_netlist [expr {$top_spef eq "" ? "without parasitics" : $top_spef}]"
puts "flat timing $grade MHz $mode $corner: partitions $slice_netlist $slice_spef"

# LIBRARIES AND NETLISTS
# Every threshold flavour is read, since the partition may hold any that repair chose.
foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
foreach master $macros { read_liberty [macro_lib $master] }
read_verilog $slice_netlist
read_verilog $top_netlist
link_design $design

# PARASITICS
if {$top_spef ne ""} { read_spef $top_spef }
set slices [get_cells -filter "ref_name == tqr_slice" *]
if {[llength $slices] != 8} { error "flat timing: [llength $slices] partition instances linked, 8 planned" }
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
}

# Drivers left without parasitics count only where their net has a load, since the flow leaves
# some unused adder outputs dangling.
set out $out_dir/flat_${grade}_${mode}_$corner
report_parasitic_annotation -report_unannotated > $out.annotation.rpt
set file [open $out.annotation.rpt]
set unannotated {}
foreach line [lrange [split [read $file] \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend unannotated $line }
}
close $file
if {$top_spef ne "" && [llength $unannotated]} {
    error "flat timing: [llength $unannotated] loaded drivers without parasitics, as [lindex $unannotated 0]"
}

# CONSTRAINTS
# The clock is propagated through both levels. Port budgets then count from the mean arrival at
# every register, the partitions' included, where sign-off counts the top's own.
set ::clock_tree_built [expr {$top_stage ne "4_place"}]
read_sdc constraints/$design.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # A placed top has no tree yet, so its clock stays ideal up to the partitions' clock pins.
    set_propagated_clock [get_pins -of_objects $slices -filter "name == clk"]
}

# REPORTS
set check [expr {$corner eq "FF" ? "min" : "max"}]
set name [expr {$check eq "max" ? "setup" : "hold"}]
report_worst_slack -$check > $out.summary.rpt
report_tns -$check >> $out.summary.rpt
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $out.$name.rpt

# Worst paths that cross a partition edge, in either direction
set edge_pins [get_pins -of_objects $slices -filter "direction != inout"]
report_checks -path_delay $check -through $edge_pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $out.$name.boundary.rpt

set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
puts [format "flat timing %s MHz %s %s: %s worst %.1f ps, total %.1f ps" $grade $mode $corner $name \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
if {$worst < 0} {
    puts "flat timing $grade MHz $mode $corner: FAIL, paths in $out.$name.rpt"
    exit 1
}
