source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set base_dir $build/$design
set eco_dir $::env(ECO_BUILD)/$design
set reports $eco_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $base_dir/8_final.odb
load_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST QUERIES
proc rtl_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the released top" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# Driver of a net behind any buffers, as {instance pin}
proc source_of {net} {
    set iterm [driver $net]
    while {$iterm ne "" && [is_buffer [$iterm getInst]]} {
        set iterm [driver [pin_net [$iterm getInst] A]]
    }
    if {$iterm eq ""} { return "" }
    return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Gates in the fan-in of a net, up to registers, macros and ports
proc fanin_gates {net} {
    set gates {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set iterm [driver $net]
        if {$iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        if {[dict exists $gates [$inst getName]]} continue
        dict set gates [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
        }
    }
    return [dict values $gates]
}

proc port_sources {net} {
    set ports {}
    foreach gate [fanin_gates $net] {
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach bterm [[$input getNet] getBTerms] { lappend ports [$bterm getName] }
        }
    }
    return [lsort -unique $ports]
}

# RECORD OF THE CHANGE
set added {}
set removed {}
set touched {}

proc touch {args} {
    foreach net $args { dict set ::touched [$net getName] 1 }
}

proc remove_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { touch [$iterm getNet] }
    }
    lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

# Removes a gate, then every gate in its fan-in that is left driving nothing
proc sweep {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    remove_gate $inst
    foreach net $inputs {
        set iterm [driver $net]
        if {$iterm eq "" || [llength [loads $net]] || [llength [$net getBTerms]]} continue
        set gate [$iterm getInst]
        if {[[$gate getMaster] isSequential] || [[$gate getMaster] getType] ne "CORE"} continue
        sweep $gate
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
}

# New gate with its pins given as {PIN net ...}; the output pin's net is created
proc add_gate {name master_name pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master eco_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::added "eco_$name $master_name"
    return $inst
}

proc add_output {inst pin name} {
    set net [odb::dbNet_create $::block eco_net_$name]
    [$inst findITerm $pin] connect $net
    touch $net
    return $net
}

# TIMING BEFORE
# The released top's own extraction, the one that its final stage wrote
read_spef $base_dir/8_final.spef
set endpoints {
    {u_stream_in.checked_error[0]$_DFF_P_} {u_stream_in.checked_error[1]$_DFF_P_}
    {u_stream_in.checked_error[2]$_DFF_P_} {u_stream_in.checked_error[3]$_DFF_P_}
    {u_stream_in.ready_q$_DFF_P_}
}
proc endpoint_pin {register} {
    get_pins [string map {[ \\[ ] \\]} $register]/D
}

proc endpoint_slacks {label} {
    set lines {}
    foreach register $::endpoints {
        set pin [endpoint_pin $register]
        lappend lines [format "%-8s %-40s setup %9s ps  hold %9s ps" $label $register \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    lappend lines [format "%-8s %-40s setup %9.2f ps  hold %9.2f ps" $label "whole top" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    return $lines
}
set slack_lines [endpoint_slacks before]

# Routes of the nets that the edits below touch are updated at the end of this session.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# REGISTERS OF THE CHANGE
# Synthesis kept every register of the header check and the error code, constant ones too, so
# the change needs no new register, no clock pin and no scan cell. The script stops if one of them
# is missing from the released netlist.
set error_checked [lmap bit {0 1 2 3} { rtl_inst "u_stream_in.checked_error\[$bit\]\$_DFF_P_" }]
set error_code [rtl_inst {u_stream_in.error_code[3]$_DFFE_PP_}]
set ready [rtl_inst {u_stream_in.ready_q$_DFF_P_}]
set state [lmap bit {0 1} { rtl_inst "u_stream_in.matrix_state\[$bit\]\$_DFFE_PP_" }]
set read_slot [rtl_inst {u_stream_in.read_slot$_DFF_P_}]
set type_bit0 [lmap slot {0 1} { rtl_inst "u_stream_in.buffer_data\[$slot\]\[0\]\$_DFFE_PP_" }]
set reset_register [rtl_inst {u_reset.rst_top_n$_DFF_P_}]

foreach register [concat $error_checked $error_code $ready $state $read_slot $type_bit0 $reset_register] {
    if {[$register findITerm QN] eq "NULL" || [[$register findITerm QN] getNet] eq "NULL"} {
        error "ECO: [$register getName] has no inverted output, which the patch below assumes"
    }
}

# PORT READY
# The header allowance was IDLE or (LOADING, valid and not a configuration) and is now IDLE or
# LOADING, which is matrix_state[1] low. Its gate is the one in ready_q's fan-in that reads the
# buffered matrix_state[1] and a net that the port's type bits reach.
set state_high_name [[lindex $state 1] getName]
set allowance ""
foreach gate [fanin_gates [pin_net $ready D]] {
    set state_input ""
    set type_input ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[source_of $net] eq [list $state_high_name QN]} { set state_input $net }
        if {[lsearch -glob [port_sources $net] {s_axis_tdata\[[0-3]\]}] >= 0} { set type_input $net }
    }
    if {$state_input ne "" && $type_input ne ""} { lappend allowance [list $gate $state_input] }
}
if {[llength $allowance] != 1} { error "ECO: [llength $allowance] gates take the header allowance, 1 expected" }
lassign [lindex $allowance 0] allowance_gate state_low

set allowed [pin_net $allowance_gate Y]
foreach iterm [loads $allowed] {
    $iterm disconnect
    $iterm connect $state_low
}
touch $state_low
sweep $allowance_gate
odb::dbNet_destroy $allowed

# HEADER CHECK
# checked_error[3] took a tie cell. It now takes the busy code: a header with code bits [2:0]
# clear and type bit 0 set, which only a well-formed configuration gives (a tile has bit 0 clear,
# and every other type takes code 1), while the matrix is loading and out of reset.
set busy_net [pin_net [lindex $error_checked 3] D]
set tie [driver $busy_net]
if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]] || [llength [loads $busy_net]] != 1} {
    error "ECO: checked_error\[3\] is not fed by a tie cell of its own"
}
remove_gate [$tie getInst]

# The reset as the header check's other bits see it: the input of checked_error[1]'s gate that
# comes from the reset tree
set reset_active ""
foreach iterm [[[driver [pin_net [lindex $error_checked 1] D]] getInst] getITerms] {
    if {[$iterm isInputSignal] && [source_of [$iterm getNet]] eq [list [$reset_register getName] QN]} {
        set reset_active [$iterm getNet]
    }
}
if {$reset_active eq ""} { error "ECO: no reset input on checked_error\[1\]'s gate" }

set no_error [add_output [add_gate no_error NOR3x1_ASAP7_75t_R [list \
    A [pin_net [lindex $error_checked 0] D] B [pin_net [lindex $error_checked 1] D] \
    C [pin_net [lindex $error_checked 2] D]]] Y no_error]
set loading_run [add_output [add_gate loading_run NOR2x1_ASAP7_75t_R [list \
    A [pin_net [lindex $state 0] QN] B $reset_active]] Y loading_run]
set slot [add_output [add_gate read_slot INVx1_ASAP7_75t_R [list A [pin_net $read_slot QN]]] Y read_slot]
set head_type0 [add_output [add_gate head_type0 OAI22x1_ASAP7_75t_R [list \
    A1 [pin_net $read_slot QN] A2 [pin_net [lindex $type_bit0 1] QN] \
    B1 $slot B2 [pin_net [lindex $type_bit0 0] QN]]] Y head_type0]
add_gate busy AND4x1_ASAP7_75t_R [list A $no_error B $loading_run C [pin_net [lindex $state 1] QN] \
    D $head_type0]
[[$block findInst eco_busy] findITerm Y] connect $busy_net
touch $busy_net

# PLACEMENT
# Each new gate goes to the nearest free sites from the middle of the pins it connects, where
# only fill cells or the removed gates stood. No cell of the released layout moves.
proc is_fill {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match FILLER* $name] || [string match DECAP* $name]}
}

# Middle of the placed cells that drive the gate's inputs and take its output
proc pin_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            set others [driver [$iterm getNet]]
        } else {
            set others [loads [$iterm getNet]]
        }
        foreach other $others {
            set owner [$other getInst]
            if {[$owner getPlacementStatus] eq "NONE"} continue
            lassign [$owner getLocation] owner_x owner_y
            incr x $owner_x
            incr y $owner_y
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc insts_in_box {x_lo y_lo x_hi y_hi} {
    set found {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x_hi && [$box xMax] > $x_lo && [$box yMin] < $y_hi && [$box yMax] > $y_lo} {
            lappend found $inst
        }
    }
    return $found
}

set fill_removed {}
proc place_near {inst} {
    global block dbu
    lassign [pin_middle $inst] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    set nearby [insts_in_box [expr {$x - 21 * $dbu}] [expr {$y - 4 * $dbu}] [expr {$x + 21 * $dbu}] [expr {$y + 4 * $dbu}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > 3 * $dbu} continue
        set site [$row getSpacing]
        # Occupied spans of the row near the target, fill cells aside
        set window_lo [expr {max([$box xMin], $x - 20 * $dbu)}]
        set window_hi [expr {min([$box xMax], $x + 20 * $dbu)}]
        set spans {}
        foreach other $nearby {
            if {[is_fill $other] || $other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] > $row_y || [$other_box yMax] <= $row_y} continue
            if {[$other_box xMax] <= $window_lo || [$other_box xMin] >= $window_hi} continue
            lappend spans [list [$other_box xMin] [$other_box xMax]]
        }
        set origin [$box xMin]
        set start [expr {$origin + (($window_lo - $origin + $site - 1) / $site) * $site}]
        for {set left $start} {$left + $width <= $window_hi} {incr left $site} {
            set free 1
            foreach span $spans {
                if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} { set free 0; break }
            }
            if {!$free} continue
            set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $row_y [$row getOrient]] }
        }
    }
    if {$best eq ""} { error "ECO: no free sites near [$inst getName]" }
    lassign $best cost left row_y orient
    foreach other [insts_in_box $left $row_y [expr {$left + $width}] [expr {$row_y + 1}]] {
        if {[is_fill $other]} {
            lappend ::fill_removed "[$other getName] [[$other getMaster] getName]"
            odb::dbInst_destroy $other
        }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    puts [format "ECO placed %s at (%.3f, %.3f) %s" [$inst getName] [expr {double($left) / $dbu}] \
        [expr {double($row_y) / $dbu}] $orient]
}

foreach gate {no_error loading_run read_slot head_type0 busy} {
    place_near [$block findInst eco_$gate]
}
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
# The fill goes back into the gaps first, since decap cells carry M1 shapes.
filler_placement [fill_masters $vt_list]
global_connect
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/9_busy_drc.rpt -verbose 1
check_antennas -report_file $reports/9_busy_antenna.rpt

# FINAL DATABASE
global_connect
check_placement -verbose
write_db $eco_dir/8_final.odb
write_def $eco_dir/8_final.def
write_verilog $eco_dir/8_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/8_final.spef
read_spef $eco_dir/8_final.spef
set slack_lines [concat $slack_lines [endpoint_slacks after]]

# The changed paths must keep the margins that the flow repaired to, and the top its worst slack.
# Where they don't, the script stops, since a repair beyond the touched nets is not an ECO.
foreach register $endpoints {
    set pin [endpoint_pin $register]
    if {[get_property $pin slack_max] < $setup_margin || [get_property $pin slack_min] < $hold_margin} {
        error "ECO: $register misses the margins: setup [get_property $pin slack_max] ps, hold [get_property $pin slack_min] ps"
    }
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    error "ECO: the top misses timing after the change (setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps)"
}

set out $reports/8_final
report_worst_slack -max > $out.summary.rpt
report_tns -max >> $out.summary.rpt
report_worst_slack -min >> $out.summary.rpt
report_tns -min >> $out.summary.rpt
report_design_area >> $out.summary.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner >> $out.summary.rpt
    report_clock_latency -corner $corner >> $out.summary.rpt
}
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
foreach register $endpoints {
    set pin [endpoint_pin $register]
    report_checks -to $pin -path_delay max -corner SS -format full_clock_expanded >> $reports/9_busy_paths.rpt
    report_checks -to $pin -path_delay min -corner FF -format full_clock_expanded >> $reports/9_busy_paths.rpt
}

# REPORT OF THE CHANGE
set file [open $reports/9_busy.rpt w]
puts $file "cells added [llength $added]"
foreach line $added { puts $file "  added $line" }
puts $file "cells removed [llength $removed]"
foreach line $removed { puts $file "  removed $line" }
puts $file "fill cells removed under new cells [llength $fill_removed]"
foreach line $fill_removed { puts $file "  fill $line" }
set rerouted [lmap name [lsort [dict keys $touched]] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]
set gone [lmap name [lsort [dict keys $touched]] { expr {[$block findNet $name] eq "NULL" ? $name : [continue]} }]
puts $file "nets rerouted [llength $rerouted]"
foreach name $rerouted { puts $file "  net $name" }
puts $file "nets removed [llength $gone]"
foreach name $gone { puts $file "  net $name" }
foreach line $slack_lines { puts $file $line }
close $file

# DROP ANALYSIS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    file copy -force $base_dir/sources_$net.vsrc $eco_dir/sources_$net.vsrc
    analyze_power_grid -net $net -vsrc $eco_dir/sources_$net.vsrc -voltage_file $reports/8_final_ir_$net.csv
}

# SCAN CHAINS
# No register was added or removed, so the chains and their report stay as released.
file copy -force $base_dir/reports/scan_chains.txt $reports/scan_chains.txt
