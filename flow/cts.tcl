source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/place/place.odb
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage_dir $::env(FLOW_DIR)/cts

# Trees for clk and for the ring domain behind the clock mux, built in the functional mode. Liberty
# limits every net to 8 loads, the clock nets too, so clusters hold 8 sinks at most.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)
write_db $stage_dir/tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_reports $stage_dir tree

# hold repair may use the delay cells
unset_dont_use sg13g2_dlygate*
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
write_reports $stage_dir cts
write_db $stage_dir/cts.odb
write_port_skew $stage_dir/cts.port_skew.txt
