source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set grade $::env(GRADE)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set folder $handoff/$design
set_thread_count $threads

# Only the hand-off folders and the kit are read, so that the reports show the views hold
# together on their own.
set netlist $folder/$design.v
set spef $folder/${design}_$corner.spef
set sdc $folder/sdc/${design}_${grade}_${mode}_$corner.sdc
set block_libs [lmap block $blocks { format %s/%s/%s_%s.lib $handoff $block $block $corner }]
set missing [lmap file [concat $netlist $spef $sdc $block_libs] { if {[file exists $file]} continue; set file }]
if {[llength $missing]} { error "handoff timing: missing [join $missing {, }]" }

foreach lib [cell_libs $corner $vt_list] { read_liberty $lib }
foreach master $macros { read_liberty [macro_lib $master] }
foreach lib $block_libs { read_liberty $lib }
read_verilog $netlist
link_design $design

# OBJECTS OF THE CONSTRAINTS
# The timer only warns about a name that matches nothing and drops the constraint, so every
# name in the SDC is looked up again once it is read.
read_sdc $sdc
set file [open $sdc]
set text [read $file]
close $file
set unmatched {}
set names 0
foreach {-> kind list} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
    foreach name $list {
        incr names
        if {![llength [get_$kind -quiet $name]]} { lappend unmatched "$kind $name" }
    }
}
foreach {-> name} [regexp -all -inline -line {^set_driving_cell .*-lib_cell (\S+)} $text] {
    incr names
    if {![llength [get_lib_cells -quiet */$name]]} { lappend unmatched "lib_cell $name" }
}
if {[llength $unmatched]} {
    error "handoff timing: names in $sdc that match nothing: [llength $unmatched], as [lrange $unmatched 0 4]"
}

read_spef $spef

set reports $folder/reports
file mkdir $reports
set out $reports/${design}_${grade}_${mode}_$corner

# PARASITICS
# A driver without parasitics counts only where its net has a load, since the flow leaves some
# unused adder outputs dangling.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [string trim $line]
    }
}
if {[llength $unannotated]} {
    error "handoff timing: [llength $unannotated] loaded drivers without parasitics in $spef, as [lindex $unannotated 0]"
}

# CONSTRAINT GAPS
# Timing is brought up to date first, so that its own notes stay out of the list of gaps.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable gaps { check_setup -verbose }
set gaps [string trim $gaps]

# LEAKAGE
# Leakage needs no activity. Hard blocks count as their Liberty gives them: the SRAMs with their
# typical view at every corner, and the partitions, whose timing views carry no power, not at all.
with_output_to_variable power { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $power -> macro_leakage]} {
    error "handoff timing: no leakage in the power report"
}

# REPORTS
set summary [open $out.summary.rpt w]
puts $summary "$design, $grade MHz grade, mode $mode, corner $corner"
puts $summary "netlist [file tail $netlist], parasitics [file tail $spef], constraints [file tail $sdc]"
puts $summary "libraries [join [lmap lib [concat [cell_libs $corner $vt_list] [lmap master $macros { macro_lib $master }] $block_libs] { file tail $lib }] {, }]"
puts $summary "SDC names looked up: $names, unmatched: 0"
puts $summary "loaded drivers without parasitics: 0"
puts $summary "constraint gaps (check_setup): [expr {$gaps eq "" ? "none" : $gaps}]"
puts $summary [format "worst setup slack: %.2f ps" $setup_slack]
puts $summary [format "worst hold slack: %.2f ps" $hold_slack]
puts $summary [format "leakage power: %.4f mW, of which hard blocks %.4f mW" [expr {$leakage * 1e3}] [expr {$macro_leakage * 1e3}]]
close $summary
# The timer's notes on its own settings are left out of the reports.
proc append_report {file command} {
    with_output_to_variable text $command
    set lines [lmap line [split $text \n] { if {[string match {\[INFO *} $line]} continue; set line }]
    set channel [open $file a]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

append_report $out.summary.rpt { report_tns -max }
append_report $out.summary.rpt { report_tns -min }
append_report $out.summary.rpt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
append_report $out.summary.rpt { report_clock_latency }

file delete $out.setup.rpt $out.hold.rpt
append_report $out.setup.rpt { report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 2 }
append_report $out.hold.rpt { report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 2 }

puts [format "handoff timing %s %s MHz %s %s: setup %.2f ps, hold %.2f ps" $design $grade $mode $corner $setup_slack $hold_slack]
if {$gaps ne ""} {
    puts "handoff timing: constraint gaps in $sdc"
    puts $gaps
    exit 1
}
