source flow/read_libraries.tcl
read_db $::env(MACRO_ODB)
set ::clock_tree_built $::env(MACRO_TREE_BUILT)
if {$::env(MACRO_PARASITICS) ne ""} {
  set ::parasitics_dir $::env(MACRO_PARASITICS)
}
source flow/read_scenes.tcl
if {$::env(MACRO_PARASITICS) eq ""} {
  source $::env(SETRC_FILE)
  estimate_parasitics -placement
}

# mean clock arrival at the registers of clk, every register counted
proc register_mean {scene} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {[string match *u_macro* [get_full_name $pin]]} {
      continue
    }
    set arrival [clock_pin_arrival $pin $scene clk]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no register of clk has an arrival in $scene"
  }
  return [expr {$total / $count}]
}

proc worst_slack {delay scene options} {
  if {[catch {with_output_to_variable text {report_checks -scene $scene -path_delay $delay {*}$options -format end -digits 4}}]} {
    return ""
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# each macro's clock arrival against the registers' mean, and the setup and hold left at its inputs
# and outputs, in func at the slow and fast corners
set out [open $::env(MACRO_REPORT) w]
puts $out [format "%-52s %-9s %8s %9s %9s %9s %9s" macro scene advance setup_in hold_in setup_out hold_out]
foreach scene {func_slow func_fast} {
  set mean [register_mean $scene]
  if {$::clock_tree_built} {
    puts $out "# $scene: mean register clock arrival [format %.4f $mean] ns"
  } else {
    puts $out "# $scene: ideal clocks, before the tree"
  }
  foreach cell [get_cells -quiet -hierarchical *u_macro] {
    set name [get_full_name $cell]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    set arrivals {}
    foreach pin $clock_pins {
      set arrival [clock_pin_arrival $pin $scene clk]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "no clock arrival at $name in $scene"
    }
    set advance [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set values {}
    foreach {delay options} [list max [list -to $inputs] min [list -to $inputs] max [list -from $cell] min [list -from $cell]] {
      set slack [worst_slack $delay $scene $options]
      lappend values [expr {$slack eq "" ? "-" : $slack}]
    }
    set advance_text [expr {$::clock_tree_built ? [format %+.4f $advance] : "ideal"}]
    puts $out [format "%-52s %-9s %8s %9s %9s %9s %9s" $name $scene $advance_text {*}$values]
  }
}
close $out
puts "macro_clocks: written to $::env(MACRO_REPORT)"
