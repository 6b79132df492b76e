# scan test: the ring registers take clk through the clock mux and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

set shift_period 40.0

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl

# clk: every port is driven and sampled by the tester in this mode
# a quarter of the shift period each way leaves half of it for the tester and the package
set tester_budget [expr {0.25 * $shift_period}]
set outside [at_mean_arrival clk]

# clk: scan ports
# scan_en is left free so that shift and capture are both timed
set_input_delay {*}$outside -max $tester_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# clk: resets, which drive the registers directly in test mode
set_input_delay {*}$outside -max $tester_budget [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n ring_rst_n}]

# clk: functional ports in capture, and ring_clk, which reaches only the clock mux that selects clk
set captured_inputs [get_ports {ring_clk adc_valid adc_i[*] adc_q[*] m_axis_tready ring_in_valid ring_in_data[*] mbist_en}]
set captured_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] ring_out_valid ring_out_data[*] mbist_done mbist_fail}]
set_input_delay {*}$outside -max $tester_budget $captured_inputs
set_input_delay {*}$outside -min 0.0 $captured_inputs
set_output_delay {*}$outside -max $tester_budget $captured_outputs
set_output_delay {*}$outside -min 0.0 $captured_outputs
