source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/cts/cts.odb
set ::clock_tree_built 1
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use sg13g2_dlygate*
source flow/routing_layers.tcl
set stage_dir $::env(FLOW_DIR)/global_route

# A level may give the router more rounds to take out the last overflow.
set route_options {}
if {[info exists ::env(GLOBAL_ROUTE_ITERATIONS)] && $::env(GLOBAL_ROUTE_ITERATIONS) ne ""} {
  set route_options [list -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)]
}

# The router writes no report where nothing overflows, so an old one is removed first.
proc route_globally {stage_dir name} {
  file delete $stage_dir/$name.congestion.rpt
  global_route -allow_congestion -congestion_report_file $stage_dir/$name.congestion.rpt {*}$::route_options
  set overflow 0
  if {[file exists $stage_dir/$name.congestion.rpt]} {
    set report [open $stage_dir/$name.congestion.rpt]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" $line]} {
        incr overflow
      }
    }
    close $report
  }
  puts "global route $name: $overflow gcell edges over capacity"
  return $overflow
}

route_globally $stage_dir first
estimate_parasitics -global_routing
write_reports $stage_dir first
write_db $stage_dir/first.odb

# repair on the routes, then antennas, then fill ahead of detailed routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(GLOBAL_ROUTE_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
route_globally $stage_dir repaired
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set overflow [route_globally $stage_dir global_route]
estimate_parasitics -global_routing
write_reports $stage_dir global_route
write_db $stage_dir/global_route.odb
write_def $stage_dir/global_route.def

if {$overflow > $::env(OVERFLOW_LIMIT)} {
  error "global route overflows on $overflow gcell edges, see $stage_dir/global_route.congestion.rpt"
}
