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
