source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set_thread_count $threads

read_db $level_dir/2_floorplan.odb
load_libraries SS

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "partition"} {
    # PARTITION GRID
    # Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the partition's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The default V6 arrays break the cut spacing rule (V6.S.1-2-3), so the cuts are spread.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
} else {
    # TOP GRID
    # Rails on M1 and M2, M5 straps over rows and SRAMs, and the M8 and M9 mesh over the whole strip
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    # Over the SRAMs M6 is the only east-west signal layer, and full stacks from M5 to the 1.6 um
    # M8 straps left M6 pads that took 29% of its tracks at each strap. Two rows of cuts carry the
    # current and leave the tracks free. The default V6 arrays break the cut spacing rule
    # (V6.S.1-2-3), so the cuts are spread as in the partition's grid.
    add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
    # Default V8 arrays break the GDS's wire rules, so the cuts are spread.
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # SRAMs: their M4 pins meet the M5 straps
    define_pdn_grid -name srams -macro -cells $macros -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid srams -layers {M4 M5}

    # Partitions: their M7 supply pins meet the M8 mesh
    define_pdn_grid -name partitions -macro -cells $blocks -voltage_domains CORE
    add_pdn_connect -grid partitions -layers {M7 M8}
}
pdngen

if {$level eq "top"} {
    # M9 SOUTH ENDS
    # The grid runs the M9 straps down to the outer edge of the bottom row's rail, 0.009 um below
    # the outline. They are cut back to the south edge, where the next engine's straps of the same
    # net end too, so that the abstract's supply pins stay inside the outline.
    set block [ord::get_db_block]
    set south [[$block getDieArea] yMin]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box yMin] >= $south} continue
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $south [$box xMax] [$box yMax] STRIPE
                odb::dbSBox_destroy $box
            }
        }

        # A pin's boxes cannot be resized, so each pin is made again with its boxes cut back
        set bterm [$block findBTerm $net_name]
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $south)}] \
                    [$box xMax] [$box yMax]]
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $shapes { odb::dbBox_create $pin {*}$shape }
            $pin setPlacementStatus $status
        }
    }
}

# GRID CHECK
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $level_dir/3_pdn.odb
