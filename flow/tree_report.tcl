# Depth, insertion delay, skew and slack of the reset and scan enable trees. A tree starts at its
# root net and runs through buffers and inverters to the pins that they feed.
proc tree_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[tree_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
    }
  }
  return $sinks
}

proc tree_root {kind} {
  set block [ord::get_db_block]
  if {$kind eq "scan_en"} {
    set inst [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
  } else {
    # the bypass mux behind the second stage, past any buffers between them
    set inst ""
    set nets [list [[$block findInst "$::env(INSTANCE_PREFIX)u_${kind}_sync.stage_2\$_DFF_PN0_"] findITerm Q]]
    set nets [list [[lindex $nets 0] getNet]]
    while {$inst eq "" && [llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
          continue
        } elseif {[string match sg13g2_mux2* $master]} {
          set inst [$iterm getInst]
        } elseif {[string match sg13g2_buf_* $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$inst eq ""} {
      error "no bypass mux behind u_${kind}_sync"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$inst getName] [$iterm getNet]]
    }
  }
}

# early and late arrival at each sink pin in one scene, and the worst slack of each check there
proc tree_arrivals {scene sinks} {
  set early {}
  set late {}
  foreach sink $sinks {
    set pin [get_pins [lindex $sink 0]]
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> first last]} {
      lappend early $first
      lappend late $last
    }
  }
  set pins [get_pins [lmap sink $sinks {lindex $sink 0}]]
  set slacks {}
  foreach path {max min} {
    with_output_to_variable text {report_checks -scene $scene -path_delay $path -to $pins -format end -digits 4}
    if {![regexp -line {\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text -> slack]} {
      error "no $path check on the tree's sinks in $scene"
    }
    lappend slacks $slack
  }
  return [list $early $late {*}$slacks]
}

proc write_tree_report {file_name} {
  set lines {}
  foreach {kind mode} {core_reset func ring_reset func scan_en shift} {
    lassign [tree_root $kind] driver net
    set sinks [tree_sinks $net 0]
    set depths [lmap sink $sinks {lindex $sink 1}]
    lappend lines [format "%-10s from %s: %d sinks, %d to %d buffer levels" $kind $driver [llength $sinks] \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    foreach corner {slow fast} {
      lassign [tree_arrivals ${mode}_$corner $sinks] early late setup hold
      if {[llength $late] != [llength $sinks]} {
        error "$kind: [llength $late] of [llength $sinks] sinks have an arrival in ${mode}_$corner"
      }
      lappend lines [format "  %-5s arrival %6.3f to %6.3f ns (early %6.3f to %6.3f), skew %5.3f ns, worst slack %s %7.3f, %s %7.3f" \
        $corner [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {$mode eq "shift" ? "setup" : "recovery"}] $setup [expr {$mode eq "shift" ? "hold" : "removal"}] $hold]
    }
  }
  set out [open $file_name w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
