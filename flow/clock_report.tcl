source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set corner $::env(CORNER)
set out_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "$build/clock"}]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} { set_thread_count $threads }    ;# sta has no thread setting

# Netlist and parasitics of a routed level at a corner: sign-off's where it extracted them from the
# current final layout, otherwise the flow's own
proc level_views {design run corner} {
    global build
    set layout $build/$design/8_final.def
    set netlist $run/layout/final.v
    set spef $run/parasitics/$corner.spef
    if {[file exists $netlist] && [file exists $spef] && [file exists $layout]
        && [file mtime $netlist] >= [file mtime $layout]} {
        return [list $netlist $spef]
    }
    set netlist $build/$design/8_final.v
    set spef $build/$design/8_final.spef
    foreach file [list $netlist $spef] {
        if {![file exists $file]} { error "clock report: missing $file" }
    }
    return [list $netlist $spef]
}

# LIBRARIES, NETLISTS AND PARASITICS
# The top is read flat, with the routed partition linked into each instance, so that the
# partitions' registers are measured on the same tree as the top's own.
set signoff_runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "build/signoff"}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1000}]
set top_run [expr {[info exists ::env(SIGNOFF_TOP_RUN)] ? $::env(SIGNOFF_TOP_RUN) : "top_1000"}]
set slice_run [expr {[info exists ::env(SIGNOFF_SLICE_RUN)] ? $::env(SIGNOFF_SLICE_RUN) : "slice_1000"}]
foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
foreach master $macros { read_liberty [macro_lib $master] }
lassign [level_views $design $signoff_runs/[expr {$level eq "top" ? $top_run : $slice_run}] $corner] netlist spef
if {$level eq "top"} {
    lassign [level_views tqr_slice $signoff_runs/$slice_run $corner] slice_netlist slice_spef
    read_verilog $slice_netlist
}
read_verilog $netlist
link_design $design
read_spef $spef
set slices {}
if {$level eq "top"} {
    set slices [get_cells -filter "ref_name == tqr_slice" *]
    if {[llength $slices] != 8} { error "clock report: [llength $slices] partition instances linked, 8 planned" }
    foreach slice $slices { read_spef -path [get_full_name $slice] $slice_spef }
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# INSERTION DELAY
# Each register's clock arrival is taken midway between its early and late rising arrival.
set arrival {}
set group_of {}
set group_by_register {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set name [get_full_name $inst]
    dict set arrival $name [expr {($early + $late) / 2.0}]
    set group own
    foreach slice $slices {
        set prefix [get_full_name $slice]/
        if {[string first $prefix $name] == 0} { set group [get_full_name $slice] }
    }
    dict lappend group_of $group $name
    dict set group_by_register $name $group
}
if {![dict size $arrival]} { error "clock report: no register clock pins" }

# A register straight on the clock port's net means the tree is missing.
set on_port_net 0
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin is_register_clock]} { incr on_port_net }
}
if {$on_port_net} { error "clock report: $on_port_net registers on the clock port's net, no clock tree" }

# PORT REGISTERS
# Registers that capture from an input or launch to an output. A partition's port registers are
# those on paths across its edge.
proc path_registers {args} {
    global arrival
    set found {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach point {startpoint endpoint} {
            set name [get_full_name [[get_property $end $point] instance]]
            if {[dict exists $arrival $name]} { dict set found $name 1 }
        }
    }
    return [dict keys $found]
}
set port_registers {}
foreach name [concat [path_registers -from [all_inputs -no_clocks]] [path_registers -to [all_outputs]]] {
    if {[dict get $group_by_register $name] eq "own"} { dict set port_registers own $name 1 }
}
foreach slice $slices {
    set group [get_full_name $slice]
    foreach name [path_registers -through [get_pins -of_objects $slice -filter "direction != inout"]] {
        if {[dict get $group_by_register $name] eq $group} { dict set port_registers $group $name 1 }
    }
}

# REPORT
# A port register's distance is taken from the mean of its own level, as its budgets are, and may
# be 5% of the period at most, the specification's limit for port registers.
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
set over {}
set report [open $out_dir/${design}_${grade}_$corner.rpt w]
puts $report "Clock insertion at $corner, $design, $grade MHz grade, from $netlist"
puts $report [format "%-12s %9s %7s %7s %7s %7s   %9s %7s %7s %9s" group registers min mean max skew \
    port_regs min max "from mean"]
foreach group [concat own [lmap slice $slices { get_full_name $slice }] all] {
    set names [expr {$group eq "all" ? [dict keys $arrival] : [dict get $group_of $group]}]
    set values [lmap name $names { dict get $arrival $name }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-12s %9d %7.1f %7.1f %7.1f %7.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
    if {[dict exists $port_registers $group]} {
        set ports [lmap name [dict keys [dict get $port_registers $group]] { dict get $arrival $name }]
        set port_low [tcl::mathfunc::min {*}$ports]
        set port_high [tcl::mathfunc::max {*}$ports]
        set distance [expr {max($port_high - $mean, $mean - $port_low)}]
        append line [format "   %9d %7.1f %7.1f %9.1f" [llength $ports] $port_low $port_high $distance]
        if {$distance > $limit} { lappend over $group }
    }
    puts $report $line
    if {![llength $slices]} break
}
puts $report "\nTimes in ps at the registers' clock pins, midway between early and late arrival."
puts $report [format "Port registers from their mean: at most %.1f ps (5%% of %.1f ps)." $limit $period]
close $report

set file [open $out_dir/${design}_${grade}_$corner.rpt]
puts [read $file]
close $file
if {[llength $over]} {
    puts "clock report $design $grade MHz $corner: FAIL, port registers over [format %.1f $limit] ps from their mean in [join $over {, }]"
    exit 1
}
puts "clock report $design $grade MHz $corner: port registers within [format %.1f $limit] ps of their mean"
