set core_period 6.944
set ring_period 40.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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

# clk: samples
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.7 [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_valid adc_i[*] adc_q[*]}]

# clk: profile stream
set_output_delay {*}$core_outside -max 4.6 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 4.6 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# clk: memory test results
# the test controller samples them like the stream, so they get the stream's output budget
set_output_delay {*}$core_outside -max 4.6 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# clk: scan ports
# idle in these modes; a quarter of the period each way keeps the chain ends near their pins
set scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# between clk and ring_clk
# every crossing goes through a two-flop synchronizer or is held stable behind one; one core period bounds the skew between the bits of a word
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, in the other direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous inputs
# Each reset is asserted asynchronously and released through its synchronizer, and mbist_en is
# synchronized, so a bound of one core period replaces their timing. They also get a delay on their
# own clock so that they count as driven.
set_input_delay {*}$core_outside 0.0 [get_ports {rst_n mbist_en}]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
# they reach only synchronizer stages, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n mbist_en}]
# no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n mbist_en}]
