source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/floorplan/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage_dir $::env(FLOW_DIR)/place

global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $stage_dir/global_place.odb

source flow/scan_chains.tcl
global_connect

# every port gets a buffer, and the scan enable and test mode nets get trees, although the
# functional constraints hold them constant
buffer_ports
foreach port {test_mode scan_en mbist_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
