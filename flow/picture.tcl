source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set stage $::env(STAGE)

load_lefs
read_def $level_dir/$stage.def

# Cells and the upper signal layers: the lower layers and the grid would hide everything
set shown [dict get {partition {M6} top {M6 M7}} $level]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
set resolution [dict get {partition 0.2 top 0.5} $level]  ;# um a pixel
save_image {*}$options -resolution $resolution $level_dir/reports/$stage.png

if {$level ne "top"} { exit }

# FLOORPLAN PICTURE
# Partitions, banks and the top's pins, with no routing, supplies or cells. The banks and partitions
# are filled by their M4 and M7 obstructions, and the top's pins sit on M7.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

set options {}
foreach control {
    Nets/Power Nets/Ground "Shape Types/Routing/*" "Shape Types/Special Routing/*"
    "Instances/StdCells/*" "Instances/Physical/*" Blockages/* Misc/Regions "Misc/Instances/Names"
} {
    lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in {M4 M7}}]]
}

# Macro labels
set middle [expr {[$die xMax] / 2.0 / $dbu}]
set labels {}
set spans {}
proc widen {spans group x} {
    if {![dict exists $spans $group]} { return [dict set spans $group [list $x $x]] }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set below [expr {[$box yMin] / double($dbu) - 14}]
    set name [$inst getName]
    if {[string match u_slice* $name]} {
        lappend labels [list $x $y black 24 "slice [instance_index $name u_slice]"]
    } elseif {[string match u_tau_feeder* $name]} {
        lappend labels [list $x $below white 16 "reflector bank"]
    } else {
        lappend labels [list $x $y black 20 [instance_index $name g_feeder]]
        set spans [widen $spans [expr {$x < $middle ? "banks_west" : "banks_east"}] $x]
    }
}
foreach group {banks_west banks_east} {
    lassign [dict get $spans $group] low high
    lappend labels [list [expr {($low + $high) / 2}] $below white 16 "tile banks"]
}

# Pin group labels above the north edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {![string match scan* [$bterm getName]]} {
        set spans [widen $spans ports $x]
    } else {
        set spans [widen $spans [expr {$x < $middle ? "scan_west" : "scan_east"}] $x]
    }
}
foreach {group text} {ports "stream, clock and reset" scan_west scan scan_east scan} {
    lassign [dict get $spans $group] low high
    lappend labels [list [expr {($low + $high) / 2}] [expr {$die_top + 22}] white 16 $text]
}

# The labels need the GUI, which runs offscreen here and closes once the picture is saved
set picture $level_dir/reports/floorplan.png
gui::show {
    foreach label $labels {
        lassign $label x y color size text
        add_label -position [list $x $y] -anchor center -color $color -size $size $text
    }
    save_image {*}$options -area [list -4 -4 [expr {[$die xMax] / double($dbu) + 4}] [expr {$die_top + 32}]] \
        -resolution 0.6 $picture
} false
