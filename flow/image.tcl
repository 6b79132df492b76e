# An error would leave the offscreen GUI waiting for input, and make with it, so every step is
# caught and ends the tool. The GUI's exit drops the status: the rule's check for the picture
# reports the failure.
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)

  # cells, macros and pins
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true

  # the whole die, given as an area, since the default view writes no file offscreen
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} message]} {
  puts stderr "image: $message"
  exit 1
}
exit
