# A session of its own, because constraints read a second time in one session lose the port
# budgets' reference pins: the inputs then count from an ideal clock and get 1.7 ns of hold misses.
source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/cts/tree.odb
set ::clock_tree_built 1
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage_dir $::env(FLOW_DIR)/cts

source flow/scan_order.tcl

estimate_parasitics -placement
write_reports $stage_dir tree

# hold repair may use the delay cells
unset_dont_use sg13g2_dlygate*
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement

estimate_parasitics -placement
write_reports $stage_dir cts
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
write_port_skew $stage_dir/cts.port_skew.txt
