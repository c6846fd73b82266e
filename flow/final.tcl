source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $level_dir/7_eco.odb
load_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FINAL DATABASE
# Written before extraction, which drops the router's patches
global_connect
check_placement -verbose
write_db $level_dir/8_final.odb
write_def $level_dir/8_final.def
write_verilog $level_dir/8_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/8_final.spef
read_spef $level_dir/8_final.spef
set out $reports/8_final
report_worst_slack -max > $out.summary.rpt
report_tns -max >> $out.summary.rpt
report_worst_slack -min >> $out.summary.rpt
report_tns -min >> $out.summary.rpt
report_design_area >> $out.summary.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner >> $out.summary.rpt
    report_clock_latency -corner $corner >> $out.summary.rpt
}
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

if {$level eq "top"} {
    # DROP ANALYSIS
    # The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so they
    # get the extraction rules' values first.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $level_dir/sources_$net.vsrc -voltage_file $reports/8_final_ir_$net.csv
    }
}
