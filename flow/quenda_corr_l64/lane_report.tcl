# figures of a placement of the lane array, for the comparison of the structured and the free one
source flow/read_libraries.tcl
read_db $::env(LANE_REPORT_DIR)/place.odb
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $::env(SETRC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_lane {name} {
  expr {[string first ".u_lane_array.g_lane" $name] >= 0}
}

# half-perimeter wire length of the signal nets, all and those with a lane register on them
set total 0.0
set lane_total 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set length [expr {double([[$net getTermBBox] dx] + [[$net getTermBBox] dy]) / $dbu}]
  set total [expr {$total + $length}]
  foreach iterm [$net getITerms] {
    if {[is_lane [[$iterm getInst] getName]]} {
      set lane_total [expr {$lane_total + $length}]
      break
    }
  }
}

# buffers and inverters that placement repair added, by their names
set repair 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output|gain|clone)\d+} $name]} {
    incr repair
  }
}

# worst setup slack into and out of the lane registers
set out_of [get_cells $::env(INSTANCE_PREFIX)u_core.u_lane_array.g_lane*]
set into [get_pins -of_objects $out_of -filter "direction == input"]
set into_slack [get_property [lindex [find_timing_paths -to $into -path_delay max] 0] slack]
set from_slack [get_property [lindex [find_timing_paths -from $out_of -path_delay max] 0] slack]

puts [format "lane_report: %s hpwl_um %.0f lane_hpwl_um %.0f repair_cells %d worst_into_lanes_ns %.3f worst_from_lanes_ns %.3f setup_wns_ns %.3f setup_tns_ns %.3f" \
  $::env(LANE_REPORT_NAME) $total $lane_total $repair $into_slack $from_slack [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -to $into -format full -digits 3 -fields {fanout capacitance slew}
report_checks -path_delay max -from $out_of -format full -digits 3 -fields {fanout capacitance slew}
