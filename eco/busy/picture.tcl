source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set eco_dir $::env(ECO_BUILD)/$design

load_lefs
read_def $eco_dir/8_final.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA OF THE CHANGE
# The new gates with 6 um around them, as cells without their layers and wires
set new_gates [lmap inst [$block getInsts] { expr {[string match eco_* [$inst getName]] ? $inst : [continue]} }]
set x_lo 1e9
set y_lo 1e9
set x_hi -1e9
set y_hi -1e9
foreach inst $new_gates {
    set box [$inst getBBox]
    set x_lo [expr {min($x_lo, [$box xMin] / double($dbu))}]
    set y_lo [expr {min($y_lo, [$box yMin] / double($dbu))}]
    set x_hi [expr {max($x_hi, [$box xMax] / double($dbu))}]
    set y_hi [expr {max($y_hi, [$box yMax] / double($dbu))}]
}
set area [list [expr {$x_lo - 6}] [expr {$y_lo - 6}] [expr {$x_hi + 6}] [expr {$y_hi + 6}]]

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]

gui::show {
    foreach inst $new_gates {
        select -type Inst -name [$inst getName] -highlight 0
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 0.4}]] \
            -anchor center -color white -size 12 [string range [$inst getName] 4 end]
    }
    save_image {*}$options -area $area -resolution 0.05 $eco_dir/reports/9_busy.png
} false
