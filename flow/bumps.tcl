source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design

# Writes the sign-off supply sources of the top: points along the M9 straps under each bump's
# pad, in the [power] table of the top's configuration, and the same points as source files for
# the flow's own drop analysis. The bumps of each rail lie on a square grid, and the two rails
# alternate along each row, half a pitch apart.
read_db $level_dir/3_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
            dict lappend straps $net_name [list \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

# BUMPS AND SOURCE POINTS
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set half_pad [expr {$bump_pad / 2}]
set sources {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
set first_x [expr {$first_x - $bump_pitch / 4}]
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$first_x + $column * $bump_pitch + $shift}]
            set y [expr {$first_y + $row * $bump_pitch}]
            if {$x + $half_pad > $die_width || $y + $half_pad > $die_height} continue
            dict incr bump_count $net_name
            foreach strap [dict get $straps $net_name] {
                lassign $strap strap_x bottom top
                if {abs($strap_x - $x) > $half_pad} continue
                for {set step 0} {$step <= $bump_pad / $source_step} {incr step} {
                    set point_y [expr {$y - $half_pad + $step * $source_step}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    dict lappend sources $net_name [list $strap_x $point_y]
                }
            }
        }
    }
}

# SIGN-OFF CONFIGURATION
set config signoff/${design}_layout.toml
set file [open $config]
set text [read $file]
close $file
set begin "# SUPPLY SOURCES (written by flow/bumps.tcl)"
set end "# END OF SUPPLY SOURCES"
set lines [list $begin \
    [format "# %d VDD and %d VSS bumps, each rail on a %.0f um pitch, %.0f um pads, points every %.0f um along %s" \
        [dict get $bump_count VDD] [dict get $bump_count VSS] $bump_pitch $bump_pad $source_step $bump_layer] \
    {[power]}]
foreach net_name {VDD VSS} {
    set points [lmap point [dict get $sources $net_name] {
        format {["%s", %.3f, %.3f]} $bump_layer {*}$point
    }]
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
lappend lines $end
set start [string first $begin $text]
set stop [string first $end $text]
if {$start < 0 || $stop < 0} { error "bumps: $config has no place marked for the supply sources" }
set text "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text [expr {$stop + [string length $end]}] end]"
set file [open $config w]
puts -nonewline $file $text
close $file

# SOURCE FILES FOR THE FLOW
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    set file [open $level_dir/sources_$net_name.vsrc w]
    foreach point [dict get $sources $net_name] {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $source_size $volts]
    }
    close $file
    puts "bumps: [dict get $bump_count $net_name] $net_name bumps, [llength [dict get $sources $net_name]] source points"
}
