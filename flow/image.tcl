read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins, and the signal wires once routed; the supply straps would hide them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
if {[info exists ::env(IMAGE_ROUTED)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}

# the whole die, given as an area, since the default view writes no file offscreen
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
