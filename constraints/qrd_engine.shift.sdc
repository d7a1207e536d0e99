set period 5000

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Slow clock edges cost clock power and widen the spread of clock-to-output delays, so every pin
# of the tree is held to 80 ps, 8.8% of the functional period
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
# Shift holds scan_en at 1 so that every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The tester keeps the reset inactive while it shifts, so no reset reaches a chain
set_case_analysis 1 [get_ports rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.4 * $period}]

set inputs [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
