source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$level_dir/$::env(STAGE).odb"}]
read_db $database
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

set failed 0
proc check {name pass detail} {
    global failed
    puts [format "check %-6s %-34s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} { incr failed }
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set taps {}
set cells {}
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_boxes [list $inst [$inst getBBox]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# PLACEMENT STATUS
set placed [lmap inst $cells { expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? [continue] : $inst} }]
set unplaced [expr {[llength $cells] - [llength $placed]}]
check placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells without a place"

# UTILIZATION
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set used [expr {$cell_area / $row_area}]
check utilization [expr {$used <= $utilization_max}] \
    [format "%.1f%% of the rows, at most %.0f%%; cells %.0f um2" [expr {100 * $used}] [expr {100 * $utilization_max}] $cell_area]
if {$level eq "partition"} {
    lassign $outline frozen_width frozen_height
    check outline [expr {abs($die_width - $frozen_width) < 1e-6 && abs($die_height - $frozen_height) < 1e-6}] \
        [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
}

# THRESHOLD FLAVOURS
set slvt 0
foreach inst $cells { if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt } }
set share [expr {double($slvt) / [llength $cells]}]
check slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%.1f%% of %d cells, at most %.0f%%" [expr {100 * $share}] [llength $cells] [expr {100 * $slvt_share_max}]]

# KEEP-OUTS
set halo [expr {$level eq "partition" ? 0 : $macro_halo}]
set inside 0
foreach item $macro_boxes {
    set box [lindex $item 1]
    set grow [ord::microns_to_dbu [expr {$halo - 0.01}]]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $grow && [$cell xMin] < [$box xMax] + $grow &&
            [$cell yMax] > [$box yMin] - $grow && [$cell yMin] < [$box yMax] + $grow} { incr inside }
    }
}
check keep_outs [expr {$inside == 0}] "$inside cells within ${halo} um of a macro or partition"

# TAPS
# Every cell within 30 um of a tap in its own row, rows beside macros included
set by_row {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend by_row $y [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
set far 0
set worst 0.0
foreach inst $placed {
    lassign [$inst getLocation] x y
    set middle [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set nearest 1000000000
    if {[dict exists $by_row $y]} {
        foreach tap [dict get $by_row $y] { set nearest [expr {min($nearest, abs($tap - $middle))}] }
    }
    set nearest [microns $nearest]
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > 30.0} { incr far }
}
check taps [expr {$far == 0}] [format "%d cells beyond 30 um of a tap in their row, farthest %.1f um" $far $worst]

# PINS
set wrong_side {}
set wrong_layer {}
set supply_layers {}
set edge_order {}
foreach term [$block getBTerms] {
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
                continue
            }
            if {$level eq "partition"} {
                if {[$box xMax] != [$die xMax]} { lappend wrong_side $name }
                if {$layer ni $pin_layers} { lappend wrong_layer $name }
                lappend edge_order [list $name [microns [$box yMin]]]
            } else {
                set x [microns [$box xMin]]
                if {[$box yMax] != [$die yMax]} { lappend wrong_side $name }
                if {$layer ni $pin_layers_north} { lappend wrong_layer $name }
                if {[string match s_axis* $name] || [string match m_axis* $name] || $name in {clk rst_n}} {
                    if {$x < $die_width / 3 || $x > 2 * $die_width / 3} { lappend wrong_side $name }
                }
            }
        }
    }
}
set side [expr {$level eq "partition" ? "east" : "north"}]
check pin_side [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off the $side edge or out of place [lrange $wrong_side 0 4]"
check pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off the pin layers [lrange $wrong_layer 0 4]"

if {$level eq "partition"} {
    # Groups north to south in the planned order
    set previous 1e9
    set out_of_order {}
    foreach pattern $pin_order {
        set ys [lmap item $edge_order { if {![string match $pattern [lindex $item 0]]} continue; lindex $item 1 }]
        if {![llength $ys]} continue
        set top [tcl::mathfunc::max {*}$ys]
        set bottom [tcl::mathfunc::min {*}$ys]
        if {$top > $previous} { lappend out_of_order $pattern }
        set previous $bottom
    }
    check pin_order [expr {![llength $out_of_order]}] "groups out of order: $out_of_order"
    check supply_pins [expr {[dict keys $supply_layers] eq [list $supply_pin_layer]}] "supply pins on [dict keys $supply_layers]"
}

# MACROS
if {$level eq "top"} {
    set west {}
    set east {}
    set slices {}
    foreach item $macro_boxes {
        lassign $item inst box
        set master [[$inst getMaster] getName]
        set x [microns [$box xMin]]
        set entry [list $x [$inst getOrient] [$inst getName] [microns [$box xMax]] [microns [$box yMin]]]
        if {$master eq "fakeram7_256x256"} {
            if {$x < $die_width / 2} { lappend west $entry } else { lappend east $entry }
        } elseif {$master eq "tqr_slice"} {
            lappend slices $entry
        } else {
            set middle [expr {($x + [lindex $entry 3]) / 2}]
            check reflector_bank [expr {abs($middle - $die_width / 2) < 1.0 && [$inst getOrient] in {R0 MY}}] \
                [format "middle at %.2f um of %.2f, %s" $middle [expr {$die_width / 2}] [$inst getOrient]]
        }
    }

    # Banks from each edge inward, with their orientations
    set planned_west {}
    set planned_east {}
    foreach {index orient} $bank_order {
        lappend planned_west [list $index $orient]
        lappend planned_east [list [dict get $bank_mirror $index] [expr {$orient eq "R0" ? "MY" : "R0"}]]
    }
    set found_west [lmap entry [lsort -real -index 0 $west] {
        list [instance_index [lindex $entry 2] u_bank] [lindex $entry 1]
    }]
    set found_east [lmap entry [lsort -real -decreasing -index 0 $east] {
        list [instance_index [lindex $entry 2] u_bank] [lindex $entry 1]
    }]
    check bank_order_west [expr {$found_west eq $planned_west}] "found {$found_west}, planned {$planned_west}"
    check bank_order_east [expr {$found_east eq $planned_east}] "found {$found_east}, planned {$planned_east}"

    set wrong {}
    foreach entry $slices {
        lassign $entry x orient name right bottom
        set index [instance_index $name u_slice]
        set row [expr {$index % 4}]
        set expect_y [expr {$die_height - ($row + 1) * ($die_height / 4)}]
        set expect [expr {$index < 4 ? "R0" : "MY"}]
        set edge_ok [expr {$index < 4 ? $x == 0 : abs($right - $die_width) < 0.001}]
        if {$orient ne $expect || !$edge_ok || abs($bottom - $expect_y) > 0.01} { lappend wrong $index }
    }
    check partitions [expr {[llength $slices] == 8 && ![llength $wrong]}] "[llength $slices] placed, out of place: $wrong"

    # Plain channels between the partitions and banks of each half
    set edges {}
    foreach entry [concat $west $slices $east] { lappend edges [list [lindex $entry 0] [lindex $entry 3]] }
    set edges [lsort -real -index 0 -unique $edges]
    set widest 0.0
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set gap [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
        if {[lindex $edges $i 0] > $die_width / 2 && [lindex $edges [expr {$i - 1}] 1] < $die_width / 2} continue
        set widest [expr {max($widest, $gap)}]
    }
    check channels [expr {$widest <= 12.0}] [format "widest plain channel %.2f um" $widest]
    check strip_aspect [expr {abs($die_width / $die_height - 4.0) < 0.25}] \
        [format "%.2f x %.2f um, %.2f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
}

# SCAN
set plain 0
set scan_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match ASYNC* $name]} { incr plain }
    if {[string match SDFH* $name]} { incr scan_flops }
}
check scan_flops [expr {$plain == 0}] "$scan_flops scan flops, $plain flops without scan"

# Buffers, inverters and hold delay cells that repair strings along shift paths
proc passes_scan {master} {
    expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]
          || [string match HB* $master]}
}

# The next scan flop on a net, through the cells that repair put on it
proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* $master]} { return $inst }
                if {[$pin isInputSignal] && [passes_scan $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

# The scan output that a net reaches, through the cells that repair put on it
proc scan_output {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach out [$net getBTerms] { if {[string match scan_out* [$out getName]]} { return [$out getName] } }
            foreach pin [$net getITerms] {
                set master [[[$pin getInst] getMaster] getName]
                if {[$pin isInputSignal] && [passes_scan $master]} {
                    foreach out [[$pin getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

set lengths {}
set on_chain 0
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set length 0
    while {[set flop [next_scan_flop $net]] ne ""} {
        set net [[$flop findITerm QN] getNet]
        incr length
        if {$net eq "NULL" || $length > $scan_flops} break
    }
    if {$length > 0} {
        if {$net eq "NULL" || [scan_output $net] eq ""} { set length -$length }
        lappend lengths $length
        incr on_chain [expr {abs($length)}]
    }
}
set open [llength [lmap length $lengths { if {$length > 0} continue; set length }]]
check scan_chains [expr {[llength $lengths] == $scan_chains && $open == 0}] \
    "[llength $lengths] chains of own flops, $scan_chains planned, $open not reaching a scan output"
check scan_coverage [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
check scan_length [expr {$longest <= $scan_chain_max}] "longest chain $longest flops, at most $scan_chain_max; lengths $lengths"

# SUPPLIES
set loose {}
foreach inst [concat $cells $taps [lmap item $macro_boxes { lindex $item 0 }]] {
    foreach pin [$inst getITerms] {
        set type [$pin getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        set expect [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expect} { lappend loose "[$inst getName]/[[$pin getMTerm] getName]" }
    }
}
check supplies [expr {![llength $loose]}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 3]"

# ROUTING LAYERS
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> top_supply_layer
set flow_top [lindex [split $signal_layers -] 1]
check routing_layers [expr {$flow_top eq $top_layer}] "signals up to $flow_top, limit $top_layer"
set supply [expr {$level eq "partition" ? $supply_pin_layer : [lindex $mesh_layers end]}]
check supply_layer [expr {$supply eq $top_supply_layer}] "supply up to $supply, limit $top_supply_layer"

puts "check $design: [expr {$failed ? "$failed failed" : "all passed"}]"
if {$failed} { exit 1 }
