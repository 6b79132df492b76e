source flow/read_libraries.tcl
read_def $::env(CHECK_DEF)
source $::env(SETRC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc report_check {ok name detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    lappend ::failures $name
  }
}

# Object queries that find nothing are counted while the constraints are read, since a
# constraint on an empty list is only a warning.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [::unchecked_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@COMMAND@ [lindex $args end]"
    }
    return $found
  }]
}

# constraints and endpoints in every mode
foreach mode $::env(TIMING_MODES) {
  set ::unmatched {}
  read_sdc $::env(CHECK_SDC_DIR)/$mode.sdc
  report_check [expr {[llength $::unmatched] == 0}] "constraints $mode" \
    [expr {[llength $::unmatched] ? "[llength $::unmatched] queries match nothing: [join [lrange $::unmatched 0 4] {; }]" : "every query matches"}]
  set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops]
  report_check $clean "endpoints $mode" [expr {$clean ? "every endpoint and port timed" : "check_setup warns, see above"}]

  # the spare flip-flops hold their clock pins low by design; any other register without a clock fails
  with_output_to_variable text {check_setup -verbose -no_clock}
  set spares 0
  set others {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {[string match spare_*_flop $name] && $tied} {
      incr spares
    } else {
      lappend others $name/$pin
    }
  }
  if {[string match "*unclocked*" $text] && !$spares && ![llength $others]} {
    set others [list "a warning whose pins were not read: [string trim $text]"]
  }
  report_check [expr {[llength $others] == 0}] "clocks $mode" [expr {[llength $others] ? \
    "[llength $others] register pins without a clock: [join [lrange $others 0 4] {, }]" : \
    "every register clocked but $spares spare flip-flops, whose clock pins are tied low"}]
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name off the manufacturing grid at $x $y"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 left1 bottom1 right1 top1
    lassign $second name2 left2 bottom2 right2 top2
    if {$name1 < $name2 && $left1 < $right2 && $left2 < $right1 && $bottom1 < $top2 && $bottom2 < $top1} {
      lappend problems "$name1 overlaps $name2"
    }
  }
}
report_check [expr {[llength $macros] > 0 && [llength $problems] == 0}] "macros" \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "[llength $macros] placed, fixed, in the core and apart"}]
set overlaps [catch {check_placement -verbose} message]
report_check [expr {!$overlaps}] "placement" [expr {$overlaps ? $message : "legal"}]

# supplies: every supply pin on a supply net of its kind, and each grid in one piece
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check [expr {[llength $open_pins] == 0}] "supply pins" \
  [expr {[llength $open_pins] ? "[llength $open_pins] unconnected, such as [join [lrange $open_pins 0 2] {, }]" : "all on VDD or VSS"}]
foreach net_name {VDD VSS} {
  set broken [catch {check_power_grid -net $net_name} message]
  report_check [expr {!$broken}] "grid $net_name" [expr {$broken ? $message : "connected"}]
}

# the supply wires and vias against the router's rules; signal nets are not routed yet, so their
# opens are left out
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules_file [file rootname $::env(CHECK_DEF)].grid_rules.rpt
detailed_route -check_only -output_drc $rules_file
set markers [dict create]
if {[file exists $rules_file]} {
  set report [open $rules_file]
  set kind ""
  foreach line [split [read $report] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      continue
    }
    if {$kind ne "" && $kind ne "Open" && [regexp {on Layer (\S+)} $line -> layer]} {
      dict incr markers "$kind on $layer"
    }
  }
  close $report
}
report_check [expr {[dict size $markers] == 0}] "grid rules" \
  [expr {[dict size $markers] ? [join [lmap {name count} $markers {string cat "$count $name"}] {, }] : "no marker on the supply wires and vias"}]

if {[llength $failures]} {
  puts "check_flow: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_flow: PASS"
