source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/place/place.odb
set mode $::env(TIMING_MODE)
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
source $::env(SETRC_FILE)
estimate_parasitics -placement
set report $::env(FLOW_DIR)/timing/timing_$mode

check_setup -verbose > $report.check.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -format full \
  -digits 3 > $report.paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report.ends.txt
report_checks -path_delay min -group_path_count 20 -format full -digits 3 > $report.hold.txt

set summary [open $report.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
puts $summary "falling_edge_registers [llength [all_registers -fall_clock [all_clocks]]]"
close $summary
