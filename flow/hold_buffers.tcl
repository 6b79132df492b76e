source flow/read_libraries.tcl
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
set ::parasitics_dir $::env(HOLD_PARASITICS)
source flow/read_scenes.tcl

set out [open $::env(HOLD_RAW) w]
set block [ord::get_db_block]

# worst slack of each scene
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $out "scene $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]"
}

# mean clock arrival at the registers, which scales a clock latency change between the corners
foreach scene {func_slow func_fast} {
  puts $out "clock_arrival clk $scene [mean_clock_arrival clk $scene]"
}

# registers on ring_clk in functional use
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
  puts $out "ring_register [get_full_name $cell]"
}

# hold cells and the pins on their nets
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
proc net_pins {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver [$bterm getName]
    } else {
      lappend loads [$bterm getName]
    }
  }
  return [list $driver $loads]
}
set outputs {}
foreach inst $hold_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
      set loads [lindex [net_pins $net] 1]
    } else {
      set driver [lindex [net_pins $net] 0]
    }
  }
  dict set outputs [$inst getName] $output
  lassign [$inst getLocation] x y
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $output \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $driver ,] [join $loads ,]] \t]
}

# The worst hold path through each hold cell in every mode, at the corner where it is worst. The
# delays of the path's cells separate from its wires with the input pins listed.
foreach inst $hold_cells {
  set name [$inst getName]
  set pin [get_pins -quiet $name/[dict get $outputs $name]]
  if {$pin eq ""} {
    continue
  }
  puts $out "path_through $name"
  if {[catch {with_output_to_variable text {report_checks -path_delay min -through $pin -format full \
      -fields {input_pin} -digits 4}}]} {
    set text ""
  }
  puts $out $text
  puts $out "path_end $name"
}

# setup and hold left at each macro's inputs and outputs, against which a change of its clock
# latency would be paid
foreach cell [get_cells -quiet -hierarchical *u_macro] {
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach {kind delay options} [list to_setup max [list -to $inputs] to_hold min [list -to $inputs] \
      from_setup max [list -from $cell] from_hold min [list -from $cell]] {
    if {[catch {with_output_to_variable text {report_checks -path_delay $delay {*}$options -format end -digits 4}}]} {
      set text ""
    }
    set worst ""
    foreach line [split $text \n] {
      if {[regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts $out "macro $name $kind $worst"
  }
}
close $out
puts "hold_buffers: [llength $hold_cells] hold cells, paths in $::env(HOLD_RAW)"
