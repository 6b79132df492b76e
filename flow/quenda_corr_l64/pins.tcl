# samples, clock and reset on the west edge, level with the sample channel
set west_low [expr {$sample_lower + $small_height + 2.0}]
set west_high [expr {$sample_upper - 2.0}]
set_io_pin_constraint -region left:$west_low-$west_high \
  -pin_names {clk rst_n adc_valid adc_i[*] adc_q[*]}

# profile stream on the east edge, between the accumulator rows
set_io_pin_constraint -region right:$drain_low-$drain_high \
  -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*]}

# register ring on the east edge, above the accumulators
set ring_middle [expr {0.5 * ($east_block_top + $y1)}]
set_io_pin_constraint -region right:[expr {$ring_middle - 40.0}]-[expr {$ring_middle + 40.0}] \
  -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}

# test ports on the south edge, from the keep-out to the accumulators
# Each chain has its input and output side by side, in chain order from west to east, which is
# the order in which the chains are stitched.
set south_low [expr {$keepout_x + 20.0}]
set south_high [expr {$west_column - 20.0}]
set chains $::env(SCAN_CHAINS)
set chain_step [expr {($south_high - $south_low) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {$south_low + ($chain + 0.5) * $chain_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $::env(IO_PLACER_V) -location [list [expr {$middle - 2.4}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $::env(IO_PLACER_V) -location [list [expr {$middle + 2.4}] 0] -force_to_die_boundary
}
set_io_pin_constraint -region bottom:$south_low-$south_high \
  -pin_names {test_mode scan_en mbist_en mbist_done mbist_fail}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
