# ASAP7 PLATFORM
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavours: library tag and cell suffix
set vt_tags {LVT L RVT R SLVT SL}

proc cell_lefs {vts} {
    global platform_dir vt_tags
    lmap vt $vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir [dict get $vt_tags $vt] }
}

proc cell_gds {vts} {
    global platform_dir vt_tags
    lmap vt $vts { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [dict get $vt_tags $vt] }
}

# Corner is SS, TT or FF, as the kit's file names end
proc cell_libs {corner vts} {
    global platform_dir
    set files {}
    foreach vt $vts {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM macros ship one typical view, used at every corner
proc macro_lef {master} { return $::platform_dir/lef/$master.lef }
proc macro_lib {master} { return $::platform_dir/lib/NLDM/$master.lib }

# Cells kept out of synthesis and repair
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICG*
}

# Fillers and decaps in every flavour used: a gap takes the implant of the cells beside it
proc fill_masters {vts} {
    global vt_tags
    set masters {}
    foreach vt $vts {
        foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${base}_ASAP7_75t_[dict get $vt_tags $vt]
        }
    }
    return $masters
}

# Flops and their scan twins
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Build folders: BUILD holds one folder per level
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc load_lefs {} {
    global tech_lef vt_list macros blocks build
    read_lef $tech_lef
    foreach lef [cell_lefs $vt_list] { read_lef $lef }
    foreach master $macros { read_lef [macro_lef $master] }
    foreach block $blocks { read_lef $build/$block/abstract/$block.lef }
}

proc load_libraries {corner} {
    global vt_list macros blocks build
    foreach lib [cell_libs $corner $vt_list] { read_liberty $lib }
    foreach master $macros { read_liberty [macro_lib $master] }
    foreach block $blocks { read_liberty $build/$block/abstract/${block}_$corner.lib }
}

# Several corners in one session, for repair after the clock tree
proc load_corners {corners} {
    global vt_list macros blocks build
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libs $corner $vt_list] { read_liberty -corner $corner $lib }
        foreach master $macros { read_liberty -corner $corner [macro_lib $master] }
        foreach block $blocks { read_liberty -corner $corner $build/$block/abstract/${block}_$corner.lib }
    }
}

# Index of a slice, bank or feeder in an instance path: the one on the named instance, as in
# u_slice[3], else the nearest one before it, as in g_feeder[3].u_feeder.u_bank.u_sram; -1 if none
proc instance_index {name stem} {
    set at [string first $stem $name]
    if {$at < 0} { return -1 }
    set after [string range $name [expr {$at + [string length $stem]}] end]
    if {[regexp {^\\?\[(\d+)} $after -> index]} { return $index }
    set found [regexp -all -inline {\[(\d+)} [string range $name 0 $at]]
    if {![llength $found]} { return -1 }
    return [lindex $found end]
}
