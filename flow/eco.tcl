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

# PORT REGISTER CLOCKS
# Sign-off holds every port register within 5% of the period of the registers' mean clock arrival,
# while the tree builder bounds the skew of each tree and not of the port registers across trees.
# A port register more than the settings' bound from the mean moves to the nearby leaf buffer of
# its own tree, behind the same clock gates, whose arrival lies closest to the mean, if that is
# within half the bound.
set block [ord::get_db_block]
set data_inputs {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] ni {clk scan_en}} { lappend data_inputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [get_ports * -filter "direction == output"] -startpoints_only -flat] {
    if {![get_property $pin is_port]} { dict set port_registers [get_name [get_property $pin instance]] 1 }
}

# Flip-flops only: a clock gate's enable is an endpoint too
set arrivals {}
foreach name [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [string match ICG* [[[$block findInst $name] getMaster] getName]]} continue
    dict set arrivals $name [get_property $clock_pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "eco: %d port registers, mean clock arrival %.1f ps" [dict size $arrivals] $mean]

proc clock_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# Nets of a tree below a net, through clock buffers only
proc tree_nets {root} {
    set found {}
    set open [list $root]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach pin [$net getITerms] {
            set buffer [$pin getInst]
            if {![$pin isInputSignal] || ![string match clkbuf_* [$buffer getName]]} continue
            foreach out [$buffer getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend open [$out getNet] }
            }
        }
    }
    return $found
}

set search_um 30
dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $clock_skew_max} continue
    set pin [[$block findInst $name] findITerm CLK]
    set leaf [clock_driver [$pin getNet]]
    if {$leaf eq "" || ![string match clkbuf_leaf_* [$leaf getName]]} continue

    # The tree's root: the first net up the buffers that a clock buffer does not drive
    set root [[$leaf findITerm A] getNet]
    while {[set driver [clock_driver $root]] ne "" && [string match clkbuf_* [$driver getName]]} {
        set root [[$driver findITerm A] getNet]
    }

    # The wire from the leaf to the register is taken to stay as long
    set wire [expr {$arrival - [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]}]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_error [expr {$clock_skew_max / 2.0}]
    dict for {net_name net} [tree_nets $root] {
        set buffer [clock_driver $net]
        if {$buffer eq "" || ![string match clkbuf_leaf_* [$buffer getName]]} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        if {[ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]] > $search_um} continue
        set error [expr {abs([get_property [get_pins [$buffer getName]/Y] arrival_max_rise] + $wire - $mean)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        puts [format "eco: %s clock at %+.1f ps from the mean, no leaf within half the bound" $name \
                  [expr {$arrival - $mean}]]
        continue
    }
    $pin disconnect
    $pin connect $best
    puts [format "eco: %s clock from %+.1f ps to about %.1f ps off the mean, on %s" $name \
              [expr {$arrival - $mean}] $best_error [$best getName]]
}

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
