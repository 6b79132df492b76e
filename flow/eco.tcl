source flow/read_libraries.tcl
read_db $::env(ECO_INPUT)/$::env(ECO_INPUT_NAME).odb
set ::clock_tree_built 1
set ::parasitics_dir $::env(ECO_INPUT)
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use sg13g2_dlygate*
source flow/routing_layers.tcl
set stage_dir $::env(ECO_DIR)

# Repair on the extracted wires. The cells that were there keep their places: only new and resized
# cells move in legalization, and only the nets they touch are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source flow/keep_fill.tcl
set fill [take_out_fill]
global_route -start_incremental -allow_congestion

# The new cells' wires are estimates until the next extraction, so slew and load keep 5% in hand.
# Setup is repaired with a margin that only paths of new logic fall below, and hold to the margin
# that the block keeps for the integrator.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental
set displaced [put_back_fill $fill ECO_REPAIR_FILL_]
puts "eco: $displaced fill cells gave way"
global_connect
check_placement
if {[llength $changed]} {
  detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def

check_antennas -report_file $stage_dir/antenna.txt
