source flow/read_libraries.tcl
read_db $::env(LEAF_ODB)
set ::clock_tree_built 1
set ::parasitics_dir $::env(LEAF_PARASITICS)
source flow/read_scenes.tcl

# clock arrival at the first register of each leaf of the clock trees, in shift at the fast
# corner, where every chain runs on clk and the scan hops' hold is tightest
set out [open $::env(LEAF_ARRIVAL) w]
puts $out "# leaf net, clock arrival in ns at its first register in shift_fast, registers on it"
set leaves 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![string match clknet_* $name]} {
    continue
  }
  set sinks [get_pins -quiet -of_objects [get_nets $name] -filter "is_register_clock == 1"]
  if {![llength $sinks]} {
    continue
  }
  set arrival [clock_pin_arrival [lindex $sinks 0] shift_fast clk]
  if {$arrival eq ""} {
    error "no clk arrival at [get_full_name [lindex $sinks 0]] in shift_fast"
  }
  puts $out [format "%s %.4f %d" $name $arrival [llength $sinks]]
  incr leaves
}
close $out
puts "clock_leaves: $leaves leaves written to $::env(LEAF_ARRIVAL)"
