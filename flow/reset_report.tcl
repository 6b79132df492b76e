source flow/read_libraries.tcl
read_db $::env(RESET_ODB)
set ::clock_tree_built 1
if {$::env(RESET_PARASITICS) ne ""} {
  set ::parasitics_dir $::env(RESET_PARASITICS)
}
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
source flow/tree_report.tcl
set block [ord::get_db_block]

# a stage without extracted parasitics is timed on its global routes, which it must have
if {![info exists ::parasitics_dir]} {
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] || [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "$::env(RESET_ODB) has neither global routes nor given parasitics"
  }
  source flow/routing_layers.tcl
  estimate_parasitics -global_routing
}

# sinks with their depth, and the buffers and nets of the tree
proc reset_tree {net depth} {
  upvar sinks sinks buffers buffers nets nets
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      dict incr buffers [[$inst getMaster] getName]
      reset_tree [[$inst getFirstOutput] getNet] [expr {$depth + 1}]
    } else {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
    }
  }
}

# worst slack of one kind of check at the pins, from the first endpoint of the report
proc worst_check {scene delay pins} {
  with_output_to_variable text {report_checks -scene $scene -path_delay $delay -to $pins -format end -digits 4}
  if {![regexp -line {\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text -> slack]} {
    error "no $delay check at the reset pins in $scene"
  }
  return $slack
}

set lines {}
foreach kind {core_reset ring_reset} {
  lassign [tree_root $kind] driver root_net
  set sinks {}
  set buffers {}
  set nets {}
  reset_tree $root_net 0
  set depths [lmap sink $sinks {lindex $sink 1}]
  set reset_pins [get_pins [lmap sink $sinks {
    if {![string match */RESET_B [lindex $sink 0]]} continue
    lindex $sink 0
  }]]
  set buffer_count 0
  dict for {cell count} $buffers {
    incr buffer_count $count
  }
  lappend lines [format "%s from %s: %d sinks (%d RESET_B), %d to %d buffers deep, %d buffers (%s)" $kind $driver \
    [llength $sinks] [llength $reset_pins] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    $buffer_count [join [lmap {cell count} [lsort -stride 2 $buffers] {format "%s %d" [string map {sg13g2_ {}} $cell] $count}] ", "]]

  set spare_lines {}
  foreach scene {func_slow func_fast mbist_slow mbist_fast} {
    set late {}
    set spare_arrivals {}
    foreach sink $sinks {
      with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins [lindex $sink 0]]}
      if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early arrival]} {
        error "$kind: no rising arrival at [lindex $sink 0] in $scene"
      }
      lappend late $arrival
      if {[string match spare_* [lindex $sink 0]]} {
        lappend spare_arrivals [lindex $sink 0] [lindex $sink 1] $arrival
      }
    }
    set first [tcl::mathfunc::min {*}$late]
    set last [tcl::mathfunc::max {*}$late]
    lappend lines [format "  %-10s arrival %6.3f to %6.3f ns, spread %5.3f ns, worst recovery %6.3f, removal %6.3f" \
      $scene $first $last [expr {$last - $first}] [worst_check $scene max $reset_pins] [worst_check $scene min $reset_pins]]

    # spare flip-flops in use against the spread of the tree's other sinks
    foreach {pin depth arrival} $spare_arrivals {
      set rank 0
      foreach value $late {
        if {$value < $arrival} {
          incr rank
        }
      }
      set recovery [worst_check $scene max [get_pins $pin]]
      set removal [worst_check $scene min [get_pins $pin]]
      lappend spare_lines [format "  spare %s in %s: %d buffers deep, arrival %6.3f ns (%.0f%% of the sinks earlier, %+.3f from the first, %+.3f to the last), recovery %6.3f, removal %6.3f" \
        $pin $scene $depth $arrival [expr {100.0 * $rank / [llength $late]}] [expr {$arrival - $first}] [expr {$last - $arrival}] $recovery $removal]
    }
  }
  lappend lines {*}$spare_lines

  # electrical limits and repair guard on the tree's own nets
  set over {}
  set kept 0
  set worst_slew 0.0
  foreach net $nets {
    with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout -net [$net getName]}
    if {[string match *VIOLATED* $text]} {
      lappend over [$net getName]
    }
    incr kept [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
    }
  }
  lappend lines [format "  %d nets, %d kept from repair, %d over a slew, capacitance or fanout limit%s, slowest edge %.3f ns" \
    [llength $nets] $kept [llength $over] [expr {[llength $over] ? " ([join $over {, }])" : ""}] $worst_slew]
}

set out [open $::env(RESET_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
