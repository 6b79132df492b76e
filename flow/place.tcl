source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/floorplan/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage_dir $::env(FLOW_DIR)/place

# Everything that a macro pair exchanges with the rest of the block leaves its channel at the ends,
# on the two horizontal layers. Cells placed at full density at a mouth take those tracks with their
# pins, so the last 80 um of each channel and the first 40 um beyond each end are held to a lower
# density. The rows along the macros' pin edges are left out of these zones: the legalizer keeps
# cells out of a zone that is full, and the tie cells of the pins there then went to the zone's
# inner end, whose horizontal tracks their wires crowded.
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
set mouth_outside [expr {[info exists ::env(MOUTH_OUTSIDE)] ? $::env(MOUTH_OUTSIDE) : 40.0}]
set core_box [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] {expr {double($value) / $dbu}}]
foreach {upper lower} {
  *u_code_mem0* *u_code_mem1* *u_sample_mem0* *u_sample_mem1*
  *u_acc_c0_b0_i* *u_acc_c0_b1_i* *u_acc_c0_b0_q* *u_acc_c0_b1_q*
  *u_acc_c1_b0_i* *u_acc_c1_b1_i* *u_acc_c1_b0_q* *u_acc_c1_b1_q*
} {
  lassign [macro_box $upper] west channel_top east top
  lassign [macro_box $lower] west bottom east channel_bottom
  foreach {from to} [list [expr {$west - $mouth_outside}] [expr {$west + 80.0}] [expr {$east - 80.0}] [expr {$east + $mouth_outside}]] {
    set from [expr {max($from, [lindex $core_box 0])}]
    set to [expr {min($to, [lindex $core_box 1])}]
    create_blockage -region [list $from [expr {$channel_bottom + $::env(PIN_EDGE_KEEP)}] $to \
      [expr {$channel_top - $::env(PIN_EDGE_KEEP)}]] -max_density $::env(MOUTH_DENSITY)
  }
}

# The speed grade's funnel passes under the sample pair's east end on its way from the code window to
# the lanes, where the rows below the macro filled and one gcell edge overflowed at global route; a
# level may hold CORNER_DEPTH um below that end to the mouths' density.
set corner_depth [expr {[info exists ::env(CORNER_DEPTH)] ? $::env(CORNER_DEPTH) : 0}]
if {$corner_depth > 0} {
  lassign [macro_box *u_sample_mem1*] west bottom east top
  create_blockage -region [list [expr {$east - 80.0}] [expr {$bottom - $corner_depth}] [expr {$east + $mouth_outside}] $bottom] \
    -max_density $::env(MOUTH_DENSITY)
}

# The code window stands in the corridor east of the northwest pairs, between the mouth of the code
# channel, which feeds its funnel, and the lanes. Left free, the placer puts it under the sample pair
# for the shorter straight line, and the funnel's wires then crowd the sample channel, since nothing
# crosses a macro pair north to south.
set pairs_top {}
set pairs_bottom {}
foreach pattern {*u_code_mem0* *u_code_mem1* *u_sample_mem0* *u_sample_mem1*} {
  lassign [macro_box $pattern] west bottom pairs_east top
  lappend pairs_top $top
  lappend pairs_bottom $bottom
}
lassign [macro_box *u_acc_c0_b0_i*] column_west bottom east top
set window_region [odb::dbRegion_create $block code_window]
$window_region setRegionType INCLUSIVE
odb::dbBox_create $window_region {*}[lmap value [list [expr {$pairs_east + 10.0}] [expr {[tcl::mathfunc::min {*}$pairs_bottom] - 100.0}] \
  [expr {$column_west - 10.0}] [tcl::mathfunc::max {*}$pairs_top]] {expr {round($value * $dbu)}}]
foreach inst [$block getInsts] {
  if {[string match $::env(INSTANCE_PREFIX)u_core.u_code_window.* [$inst getName]]} {
    $window_region addInst $inst
  }
}

# Timing repair gives each constant macro pin a tie cell of its own, after global placement. With
# the rows along the pin edges full, legalization pushed those ties up to 190 um along the channel,
# and their wires filled its horizontal tracks. The rows within PIN_EDGE_KEEP of each pin edge are
# therefore kept empty during global placement and freed for the ties.
set pin_edge_blockages {}
set keep [expr {round($::env(PIN_EDGE_KEEP) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    set edge [list [$box xMin] [expr {[$box yMin] - $keep}] [$box xMax] [$box yMin]]
  } else {
    set edge [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep}]]
  }
  lappend pin_edge_blockages [odb::dbBlockage_create $block {*}$edge]
}

# the derivative's lane array in rows by region, or left to the placer
if {$::env(LANE_PLACEMENT) eq "rows"} {
  source flow/quenda_corr_l64/lane_rows.tcl
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $stage_dir/global_place.odb
foreach blockage $pin_edge_blockages {
  odb::dbBlockage_destroy $blockage
}

source flow/scan_chains.tcl
source flow/spares.tcl
global_connect

# every port gets a buffer, and the scan enable and test mode nets get trees, although the
# functional constraints hold them constant
buffer_ports
foreach port {test_mode scan_en mbist_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# The scan outputs are constant in the functional constraints, so the port buffering passes them
# by, and their gates would drive the pins alone.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net "scan_out\[$chain\]" -buffer_name scan_out_port_$chain \
    -net_name scan_out_gated_$chain
}

# Timing repair takes out a buffer that drives a single load, as mbist_en's does, so the buffers
# put in by hand are kept from it.
set_dont_touch [get_cells {test_mode_port* scan_en_port* mbist_en_port* scan_out_port_*}]

source flow/buffer_trees.tcl
repair_design -case_ports
detailed_placement
global_connect

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
