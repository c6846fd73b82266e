# MODE
# func and shift are the sign-off modes. The layout flow runs in flow mode: the functional clock with
# scan_en left free, which times the shift paths too and lets repair buffer the scan enable.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# GRADE
# The compute clock of the grade that a run times, 1000 ps unless CLOCK_PERIOD_PS names another
set clock_period [expr {[info exists ::env(CLOCK_PERIOD_PS)] ? $::env(CLOCK_PERIOD_PS) : 1000}]
set period [dict get [list func $clock_period shift 10000 flow $clock_period] $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# scan_en is low in functional operation, so the scan-in paths of the muxed flops are not timed
# there. The shift mode leaves it free, so that its own paths to the scan flops and clock gates
# are timed at the test clock with their outside delay, together with the shift and capture paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Timing views are written without the driver, which would otherwise be counted into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# BOUNDARY BUDGETS
# Share of the period taken outside the partition, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bank words and control come from the feeders and the sequencer across the center
set far_inputs [get_ports {bank_rd_* ctl_*}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs

# Broadcast comes from the register stage at the center's edge
set near_inputs [get_ports {bcast_*}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs

# Reset, scan and the tied slice number
set other_inputs [get_ports {rst_n scan_en scan_in* slice_id*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# Write-back words go to the feeders across the center
set far_outputs [get_ports {bank_wr_*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# Partials go to the first tree levels at the center's edge
set near_outputs [get_ports {part_*}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
