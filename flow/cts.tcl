source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/4_place.odb
load_corners {SS FF}
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# LAYOUT PROGRAM SETTINGS
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off the clock net here and hung on the register tree below.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# TREE
# Options that only one layout program takes come from its hook.
set cts_options {}
if {[info exists ::env(CTS_HOOK)]} {
    source $::env(CTS_HOOK)
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$cts_options

# Each SRAM clock pin joins the tree one level above the leaf buffer that stands nearest to it.
# The SRAMs need about 50 ps of hold on every input, and the earlier edge spares most of the
# hold buffers that a leaf would ask for; their setup has time in hand. Only buffers fed from
# the SRAM's own clock net count: a branch behind a clock gate would gate the SRAM too.
proc ungated_nets {root} {
    set found {}
    set open [list $root]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach pin [$net getITerms] {
            set buffer [$pin getInst]
            if {![$pin isInputSignal] || ![string match clkbuf_* [$buffer getName]]} continue
            foreach out [$buffer getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend open [$out getNet] }
            }
        }
    }
    return $found
}

dict for {inst net} $sram_clocks {
    set tree [ungated_nets $net]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best $net
    set nearest 1e12
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_leaf_* [$buffer getName]]} continue
        foreach input [$buffer getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {![dict exists $tree [[$input getNet] getName]]} continue
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best [$input getNet]
            }
        }
    }
    $pin connect $best
    puts [format "cts: %s clock on %s, %.1f um from the leaf buffer" [$inst getName] [$best getName] [ord::dbu_to_microns $nearest]]
}

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency >> $reports/5_cts_skew.rpt
report_tns > $reports/5_cts.summary.rpt
report_wns >> $reports/5_cts.summary.rpt
report_worst_slack -max >> $reports/5_cts.summary.rpt
report_worst_slack -min >> $reports/5_cts.summary.rpt
report_design_area >> $reports/5_cts.summary.rpt

write_db $level_dir/5_cts.odb
