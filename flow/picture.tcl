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
