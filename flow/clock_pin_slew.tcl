# Clock pins of the macros over their slew limit. repair_design leaves clock nets alone, so a buffer
# of the tree that drives a macro's clock pin over a long wire is sized up here, one drive step at a
# time (CLOCK_PIN_BUFFERS, weakest first), until the pin's slew keeps the margin that repair_design
# keeps (margin_pct below its limit). A violating clock pin whose driver is no buffer of that list,
# or is already the strongest, stops the stage.
proc repair_macro_clock_slew {margin_pct} {
  set steps {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  with_output_to_variable text [list report_check_types -max_slew -violators -digits 4]
  set limits [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [sta::is_clock $pin] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set limits $name $limit
      }
    }
  }
  set resized 0
  dict for {name limit} $limits {
    set pin [get_pins $name]
    while {[get_property $pin slew_max] > $limit * (1.0 - $margin_pct / 100.0)} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set inst [get_property $driver instance]
      set cell [get_property $inst ref_name]
      set step [lsearch -exact $steps $cell]
      if {$step < 0 || $step == [llength $steps] - 1} {
        error "clock_pin_slew: $name at [get_property $pin slew_max] ns against $limit, driven by $cell [get_full_name $inst], which can't be sized up"
      }
      set next [lindex $steps [expr {$step + 1}]]
      replace_cell [get_full_name $inst] $next
      incr resized
      puts [format "clock_pin_slew: %s %s -> %s for %s, slew now %.4f ns against %.4f" \
        [get_full_name $inst] $cell $next $name [get_property $pin slew_max] $limit]
    }
  }
  puts "clock_pin_slew: [dict size $limits] macro clock pins over their limit, $resized buffers sized up"
}
