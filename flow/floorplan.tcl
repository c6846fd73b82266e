source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
source flow/scan.tcl
set level_dir $build/$design
set_thread_count $threads

load_lefs
load_libraries SS
read_verilog $level_dir/1_synth.v
link_design $design
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }
proc microns {value} { ord::dbu_to_microns $value }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }

if {$level eq "partition"} {
    # CELL AREA WITH SCAN
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
            set master [$db findMaster [dict get $scan_twins $base]$suffix]
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    # SLAB
    # The outline was derived at RTL freeze from the cell area at the starting utilization, and
    # stays frozen: both grades and the top's strip are built on it.
    lassign $outline die_width die_height
    lassign $core_margin bottom top left right
    set rows [expr {int(($die_height - $bottom - $top) / $row_height)}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
    set core_area [expr {($die_width - $left - $right) * ($die_height - $bottom - $top)}]
    puts [format "floorplan: cell area with scan %.1f um2, die %.3f x %.3f um, %d rows, starting utilization %.1f%%" \
        $cell_area $die_width $die_height $rows [expr {100 * $cell_area / $core_area}]]
} else {
    # STRIP
    # Four partitions high on each side, the macro row and its channels between them
    set slice [$db findMaster tqr_slice]
    set bank [$db findMaster fakeram7_256x256]
    set tau [$db findMaster fakeram_256x128]
    set slice_width [microns [$slice getWidth]]
    set slice_height [microns [$slice getHeight]]
    set bank_width [microns [$bank getWidth]]
    set bank_height [microns [$bank getHeight]]
    set tau_width [microns [$tau getWidth]]
    set half [expr {3 * $channel_width + 4 * $bank_width}]
    set middle [expr {$tau_width + 2 * $middle_margin}]
    set die_height [expr {4 * $slice_height}]
    set die_width [snap_up [expr {2 * ($slice_width + $half) + $middle}] 0.192]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list 0 0 $die_width $die_height]
    puts [format "floorplan: strip %.3f x %.3f um, width over height %.2f" \
        $die_width $die_height [expr {$die_width / $die_height}]]

    # PARTITIONS
    # Slices 0 to 3 down the west edge in R0, 4 to 7 down the east edge in MY, inner edges facing
    # the center. They reach the die's edges, beyond the rows, so they are set in the database.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tqr_slice"} continue
        set index [instance_index [$inst getName] u_slice]
        set y [expr {$die_height - ($index % 4 + 1) * $slice_height}]
        if {$index < 4} {
            $inst setOrient R0
            $inst setLocation 0 [um $y]
        } else {
            $inst setOrient MY
            $inst setLocation [um [expr {$die_width - $slice_width}]] [um $y]
        }
        $inst setPlacementStatus FIRM
    }

    # MACRO ROW
    # At mid-height, on a y that keeps the SRAM pins on M4 tracks and the rows whole
    set bank_y [snap [expr {($die_height - $bank_height) / 2}] 2.16]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
        dict set banks [instance_index [$inst getName] u_bank] [$inst getName]
    }
    set x [expr {$slice_width + $channel_width}]
    set lanes {}
    foreach {index orient} $bank_order {
        set mirror [dict get $bank_mirror $index]
        set mirror_x [expr {$die_width - $x - $bank_width}]
        place_macro -macro_name [dict get $banks $index] -location [list $x $bank_y] -orientation $orient -exact
        place_macro -macro_name [dict get $banks $mirror] -location [list $mirror_x $bank_y] \
            -orientation [expr {$orient eq "R0" ? "MY" : "R0"}] -exact

        # The half of the channel along each bank's pins, for its feeder
        set lane [expr {$channel_width / 2}]
        set pin_x [expr {$orient eq "R0" ? $x - $lane : $x + $bank_width}]
        dict set lanes $index [list $pin_x [expr {$pin_x + $lane}]]
        dict set lanes $mirror [list [expr {$die_width - $pin_x - $lane}] [expr {$die_width - $pin_x}]]
        set x [expr {$x + $bank_width}]
        if {$orient eq "MY"} { set x [expr {$x + $channel_width}] }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        place_macro -macro_name [$inst getName] \
            -location [list [snap [expr {($die_width - $tau_width) / 2}] $site_width] $bank_y] -orientation R0 -exact
    }
}

# TRACKS, ROWS AND TAPS
source $platform_dir/openRoad/make_tracks.tcl
set tap_master TAPCELL_ASAP7_75t_R
set halo [expr {$level eq "partition" ? 0 : $macro_halo}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

if {$level eq "partition"} {
    # PINS
    # Every signal on the inner edge, north to south in the order of pin_order, spread over
    # alternate M4 and M6 tracks. Bus bits run from the highest in the north down to bit 0, as the
    # SRAMs' pins do, so that the words reach the banks without crossing.
    set ports {}
    foreach pattern $pin_order {
        set group [lmap term [$block getBTerms] {
            if {[$term getSigType] in {POWER GROUND} || ![string match $pattern [$term getName]]} continue
            set term
        }]
        set group [lsort -command {apply {{a b} {
            set name_a [regsub {\[\d+\]$} [$a getName] ""]
            set name_b [regsub {\[\d+\]$} [$b getName] ""]
            if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
            expr {[port_index [$b getName]] - [port_index [$a getName]]}
        }}} $group]
        foreach term $group { if {$term ni $ports} { lappend ports $term } }
    }
    set unplanned [lmap term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND} || $term in $ports} continue
        $term getName
    }]
    if {[llength $unplanned]} { error "pins: no place planned for $unplanned" }

    set low [expr {$row_height * 2}]
    set high [expr {$die_height - $row_height * 2}]
    set slots {}
    foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
        for {set y [expr {$offset + $pitch * ceil(($low - $offset) / $pitch)}]} {$y < $high} {set y [expr {$y + $pitch}]} {
            lappend slots [list $y $layer]
        }
    }
    set slots [lsort -real -decreasing -index 0 $slots]
    if {[llength $slots] < [llength $ports]} {
        error "pins: [llength $ports] pins and [llength $slots] places on the edge"
    }
    set count [llength $ports]
    set x [expr {$die_width - 0.1}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {$i * [llength $slots] / $count}]] y layer
        place_pin -pin_name [[lindex $ports $i] getName] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
} else {
    # PINS
    # The chip's router row and the engines above and below are built against the pin places of
    # release 1.2, so every signal pin is placed where that release had it, from a table that
    # flow/pin_table.py wrote from its abstract. The pin placer would move them with the netlist.
    # The boxes go straight into the database, since place_pin rounds a box that is an odd number
    # of grid steps high about its centre and pushed these 1 nm beyond the die.
    source flow/tqr_engine_pins.tcl
    set tech [$db getTech]
    foreach {name layer x0 y0 x1 y1} $top_pins {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { error "floorplan: no port $name for its pin" }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
        $pin setPlacementStatus FIRM
    }
    set placed [expr {[llength $top_pins] / 6}]
    set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] { $term getSigType }] {POWER|GROUND}]]
    if {$placed != $ports} { error "floorplan: $placed pins in the table, $ports signal ports" }

    # FEEDER GUIDES
    # Each feeder's registers are kept to a full-height lane along its bank's pins, the half of the
    # channel on that side, so that two feeders can share a channel. Guides are skipped where the
    # netlist names no feeder.
    dict for {index span} $lanes {
        set members {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match $feeder_pattern $name] && [instance_index $name u_feeder] == $index} {
                lappend members $inst
            }
        }
        if {![llength $members]} continue
        lassign $span x0 x1
        set region [odb::dbRegion_create $block feeder_$index]
        odb::dbBox_create $region [um $x0] 0 [um $x1] [um $die_height]
        set group [odb::dbGroup_create $region feeder_$index]
        foreach inst $members { $group addInst $inst }
        puts "floorplan: feeder $index, [llength $members] cells, x $x0 to $x1"
    }
}

# SCAN FLOPS
puts "floorplan: [scan_swap] flops swapped for scan flops"

write_db $level_dir/2_floorplan.odb
