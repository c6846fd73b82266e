source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set netlist $::env(NETLIST)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set below_ps [expr {[info exists ::env(BELOW_PS)] ? $::env(BELOW_PS) : 0}]
set out $::env(CLASS_REPORT)
file mkdir [file dirname $out]

# LIBRARIES AND NETLIST
# A top is read with its partition's Liberty view, as sign-off reads it.
foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
foreach master $macros { read_liberty [macro_lib $master] }
if {$design eq "tqr_engine"} {
    read_liberty $build/tqr_slice/abstract/tqr_slice_$corner.lib
}
read_verilog $netlist
link_design $design
if {$spef ne ""} { read_spef $spef }

set ::clock_tree_built [expr {$spef ne ""}]
read_sdc constraints/$design.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# CLASSES
# An endpoint's class is the unit of its register or macro, or the port it drives.
proc endpoint_class {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} { return "output [get_full_name $pin]" }
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    if {$master eq "tqr_slice"} { return "partition inputs" }
    if {[string match fakeram* $master]} { return "SRAM inputs" }
    set name [get_full_name $instance]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return "own registers"
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max [expr {$below_ps}]]
set classes [dict create]
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set class [endpoint_class $endpoint]
    set slack [get_property $path slack]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
    }
    lassign [dict get $classes $class] count worst start end
    if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name $endpoint]
    }
    dict set classes $class [list [expr {$count + 1}] $worst $start $end]
}

# REPORT
set file [open $out w]
puts $file "$design $mode $corner, period [get_property [get_clocks clk] period] ps, endpoints below $below_ps ps of setup slack: [llength $paths]"
puts $file [format "%-24s %9s %10s  %s" class endpoints "worst ps" "worst path"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst start end
    puts $file [format "%-24s %9d %10.1f  %s -> %s" $class $count $worst $start $end]
}
close $file
puts "path classes: [llength $paths] endpoints below $below_ps ps in [dict size $classes] classes, $out"
