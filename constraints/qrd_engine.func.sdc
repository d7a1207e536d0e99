# The period in ps is the level's (PERIOD in the sign-off mode's vars) or the flow's
if {[info exists PERIOD]} {
  set period $PERIOD
} else {
  set period $::env(PERIOD)
}

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Slow clock edges cost clock power and widen the spread of clock-to-output delays, so every pin
# of the tree is held to 80 ps, 8.8% of the 909 ps period
set_max_transition 80 -clock_path [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The three memories have a typical view only, so they carry 10% in place of 5%
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# MODE
# Scan shift is off in functional operation, so the scan muxes and clock-gate test pins are held at 0
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ingress stream
set_input_delay {*}$outside -max 410 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 410 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# egress stream
set_output_delay {*}$outside -max 410 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 410 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# sideband
set_output_delay {*}$outside -max 450 [get_ports {sb_done sb_error}]
set_output_delay {*}$outside -min 0 [get_ports {sb_done sb_error}]

# scan
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and goes only to the two-stage reset synchronizer, which takes care of
# metastability. Its path gets no hold check, and a bound of half a period keeps the synchronizer
# close to the pin.
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
