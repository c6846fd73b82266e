# Global route of the placed top, to judge the center before anything else: overflow, and the
# M6 tracks that cross each SRAM, where M6 is the only east-west layer left.
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/4_place_congestion.rpt \
    -allow_congestion -verbose
write_guides $level_dir/4_place.guide

# OVERFLOW
set overflow 0
set hot_gcells 0
set file [open $reports/4_place_congestion.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr overflow $excess
        incr hot_gcells
    }
}
close $file

# M6 OVER THE MACRO ROW
# Each net whose M6 guide crosses the SRAM's middle counts one track there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set box [$inst getBBox]
    dict set srams [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] 0]
}
set file [open $level_dir/4_place.guide]
set crossed {}
while {[gets $file line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        dict for {name sram} $crossed { dict set srams $name $sram }
        set crossed {}
        set counted {}
        continue
    }
    if {[llength $line] != 5 || [lindex $line 4] ne "M6"} continue
    lassign $line x0 y0 x1 y1
    dict for {name sram} $srams {
        lassign $sram middle bottom top used
        if {$name in $counted || $x0 > $middle || $x1 < $middle || $y1 <= $bottom || $y0 >= $top} continue
        lappend counted $name
        dict set crossed $name [list $middle $bottom $top [expr {$used + 1}]]
    }
}
dict for {name sram} $crossed { dict set srams $name $sram }
close $file

set out [open $reports/4_place_m6_usage.rpt w]
puts $out "overflow_tracks $overflow"
puts $out "overflow_gcells $hot_gcells"
dict for {name sram} $srams {
    lassign $sram middle bottom top used
    set tracks [expr {int(($top - $bottom) / (0.064 * $dbu))}]
    puts $out [format "m6 %-28s %5d of %5d tracks %5.1f%%" $name $used $tracks [expr {100.0 * $used / $tracks}]]
}
close $out
