source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/global_route/global_route.odb
set ::clock_tree_built 1
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
source flow/routing_layers.tcl
set stage_dir $::env(FLOW_DIR)/route

global_route -allow_congestion

# Metal1 stays with the cells' pins and the rails
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

check_antennas -report_file $stage_dir/antenna.txt
