# Signal layers and the global router's capacity, the same in every stage that routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Metal2 and Metal3 are held back for the cells' pin access. The gap between the accumulator
# columns has no rows and only wires pass there, so these layers keep no more back in it than the
# upper ones.
set routing_block [ord::get_db_block]
set west_edges {}
set east_edges {}
set tops {}
foreach inst [$routing_block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_acc_* [$inst getName]]} {
    set box [$inst getBBox]
    if {[string match *_i.* [$inst getName]]} {
      lappend west_edges [$box xMax]
    } else {
      lappend east_edges [$box xMin]
    }
    lappend tops [$box yMax]
  }
}
set routing_dbu [$routing_block getDbUnitsPerMicron]
set column_gap_box [lmap value [list [tcl::mathfunc::max {*}$west_edges] [[$routing_block getCoreArea] yMin] \
  [tcl::mathfunc::min {*}$east_edges] [tcl::mathfunc::max {*}$tops]] {expr {double($value) / $routing_dbu}}]
foreach layer {Metal2 Metal3} {
  set_global_routing_region_adjustment $column_gap_box -layer $layer -adjustment $::env(OPEN_AREA_ADJUSTMENT)
}
