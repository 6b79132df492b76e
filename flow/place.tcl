source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/floorplan/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage_dir $::env(FLOW_DIR)/place

# Everything that the northwest pairs exchange with the rest of the block leaves their channels at
# the east end, on the two horizontal layers. Cells placed at full density in that mouth take the
# tracks with their pins, so the last 80 um of each channel and the first 40 um beyond it are
# held to a lower density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
    }
  }
  error "no macro matches $pattern"
}
foreach {upper lower} {*u_code_mem0* *u_code_mem1* *u_sample_mem0* *u_sample_mem1*} {
  lassign [macro_box $upper] west channel_top east top
  lassign [macro_box $lower] west bottom east channel_bottom
  create_blockage -region [list [expr {$east - 80.0}] $channel_bottom [expr {$east + 40.0}] $channel_top] \
    -max_density $::env(MOUTH_DENSITY)
}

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
