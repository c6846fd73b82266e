source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/$stage.odb
load_libraries SS
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING AT SS
set out $reports/${stage}_$mode
report_tns > $out.summary.rpt
report_wns >> $out.summary.rpt
report_worst_slack -max >> $out.summary.rpt
report_worst_slack -min >> $out.summary.rpt
report_design_area >> $out.summary.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
check_setup -verbose > $out.check_setup.rpt

# An unconstrained endpoint or an unclocked register stops the flow
set file [open $out.check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} { error "timing checks: [lindex [split $findings \n] 0]" }
