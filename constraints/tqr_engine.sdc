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
set_load 5 [all_outputs]

# STREAM PORTS
# Both streams face the NoC router, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 440 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 440 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# HANDSHAKE PORTS
# The ready signals run against their streams and face the router too, so they get the stream's
# 440 ps, or the 40% of the reset and scan ports where that is more (444 ps at 900 MHz).
set ready_delay [expr {max(440.0, 0.40 * $period)}]
set_input_delay {*}$outside -max $ready_delay [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $ready_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# RESET AND SCAN PORTS
set control_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# In the flow's own mode scan_en gets no outside delay. It switches only at the shift rate, and the
# shift mode times it with 40% of the test period outside. With 40% of the functional period it was
# the worst path at every repair, which then gave up on the tau multiply behind it.
set scan_enable_delay [expr {$mode eq "flow" ? 0 : 0.40 * $period}]
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

set control_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM models are typical only, so their arcs get 10% either way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
