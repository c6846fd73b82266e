# Mux-D scan on ASAP7: each DFFHQN becomes the SDFH of its size, which has no pin swap in the
# database because it has two more terminals. The flop is made anew under its own name.
# SDFH has only QN, so every stage of a chain inverts. No flop here has an asynchronous reset.

proc scan_swap {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} continue
        set twin [$db findMaster [dict get $scan_twins $base]$suffix]
        set name [$inst getName]
        set pins {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { dict set pins [[$term getMTerm] getName] [$term getNet] }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        $flop setLocation $x $y
        $flop setOrient $orient
        $flop setPlacementStatus $status
        dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Bus bits of a port, by index
proc port_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return 0
}

# Scan ports that the RTL leaves free: inputs that drive nothing, outputs driven by a tie cell
proc free_scan_ports {direction} {
    set block [ord::get_db_block]
    set free {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        set net [$term getNet]
        if {$direction eq "in" && [string match scan_in* $name]} {
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend free $term }
        }
        if {$direction eq "out" && [string match scan_out* $name]} {
            set drivers {}
            if {$net ne "NULL"} {
                foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { lappend drivers $pin } }
            }
            if {[llength $drivers] == 0 || [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
                lappend free $term
            }
        }
    }
    lsort -command {apply {{a b} { expr {[port_index [$a getName]] - [port_index [$b getName]]} }}} $free
}

# Chains by location. The scan flops are cut into strips along the cut axis (y gives rows of
# strips, x columns), one strip a chain, in the order of the free scan ports. Each chain runs out
# along one half of its strip and back along the other, so both ends lie on the side of the ports,
# which is east in a partition and north at the top.
proc scan_stitch {chains cut} {
    set block [ord::get_db_block]
    set inputs [free_scan_ports in]
    set outputs [free_scan_ports out]
    if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
        error "scan: $chains chains planned, [llength $inputs] free scan inputs and [llength $outputs] free scan outputs"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [expr {$cut eq "y" ? [list $inst $x $y] : [list $inst $y $x]}]
    }

    # Each item is the flop, its place along the strip, and its place across the strips
    set flops [lsort -real -index 2 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set out [lsort -real -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
        set back [lsort -real -index 1 [lrange $strip $middle end]]
        set order [concat $out $back]

        set source [[lindex $inputs $chain] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [[lindex $inputs $chain] getName]]
            [lindex $inputs $chain] connect $source
        }
        foreach item $order {
            set flop [lindex $item 0]
            [$flop findITerm SI] connect $source
            set source [[$flop findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $source
            }
        }

        # The last flop drives the scan output in place of the RTL's tie cell
        set port [lindex $outputs $chain]
        set tied [$port getNet]
        foreach term [$tied getITerms] {
            set cell [$term getInst]
            $term disconnect
            set connected 0
            foreach pin [$cell getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { incr connected }
            }
            if {$connected == 0} { odb::dbInst_destroy $cell }
        }
        $port connect $source
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
        lappend lengths [llength $order]
    }
    return $lengths
}
