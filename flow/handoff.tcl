set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set work $out/work
set step $::env(HANDOFF_STEP)
set corners {slow typ fast}
set modes $::env(TIMING_MODES)
set constraints $::env(CONSTRAINTS_DIR)

proc read_cell_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Unannotated drivers must be the accumulators' unused read ports and the like, whose nets have no
# load and so no wire.
proc check_annotation {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found 0 partially unannotated drivers} $text]} {
    error "handoff: drivers partly unannotated by $spef"
  }
  set dangling 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "handoff: $name drives a load but has no parasitics in $spef"
    }
    incr dangling
  }
  return $dangling
}

# longest first entry of the clock-to-output tables of a Liberty model
proc clock_to_output {file_name} {
  set file [open $file_name r]
  set text [read $file]
  close $file
  set longest {}
  foreach {match value} [regexp -all -inline \
    {timing_type : rising_edge;\s*(?:sdf_cond[^;]*;\s*)?cell_rise\([^)]*\) \{\s*values\("([-0-9.eE+]+)} $text] {
    if {$longest eq "" || $value > $longest} {
      set longest $value
    }
  }
  if {$longest eq ""} {
    error "handoff: no clock-to-output arc in $file_name"
  }
  return $longest
}

# the functional constraints keep the plain name, the other modes carry theirs
proc sdc_file {mode} {
  if {$mode eq [lindex $::modes 0]} {
    return $::out/$::name.sdc
  }
  return $::out/${::name}_$mode.sdc
}

# worst setup and hold of the design in one scene
proc slack_line {label scene} {
  format "%-13s setup %7.3f %9.3f  hold %7.3f %9.3f" $label \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]
}

# Clock arrival at the register and macro clock pins, midway between early and late, as the port
# budgets count it. Clock gates are left out: their arrival is not an insertion delay.
proc clock_arrival_lines {corner} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    lappend pins registers $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins macros $pin
      }
    }
  }
  set times {}
  foreach {kind pin} $pins {
    set cell [get_property $pin instance]
    if {1 in [lmap output [get_pins -quiet -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text] {
      dict set times [list $clock $kind] [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  set lines {}
  foreach key [lsort [dict keys $times]] {
    lassign $key clock kind
    set values [dict values [dict get $times $key]]
    lappend lines [format "%-5s %-9s %-9s %5d  mean %6.3f  min %6.3f  max %6.3f ns" $corner $clock $kind \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {![llength $lines]} {
    error "handoff: no clock arrival at any register at the $corner corner"
  }
  return $lines
}

if {$step eq "abstract"} {
  source flow/read_libraries.tcl
  read_def $::env(HANDOFF_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  write_abstract_lef -bloat_occupied_layers $out/$name.lef

  # fill cells hold no devices and are left out; decap and antenna cells stay for LVS
  write_verilog -remove_cells $::env(FILL_CELLS) $out/$name.v
  set cell_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      incr cell_count
    }
  }
  set file [open $work/netlist_cells.txt w]
  puts $file $cell_count
  close $file

  # grid report: straps of each net by layer, direction and width
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lines [list "power grid of $name, from [file tail $::env(HANDOFF_DEF)]" \
    "pitch: the most common step between centre lines of one net" ""]
  lappend lines [format "%-4s %-9s %-10s %-5s %8s %7s %7s %9s %11s" net layer part dir width straps pieces pitch length_um]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set groups [dict create]
    set via_counts [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          dict incr via_counts "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          continue
        }
        # router patches are no straps
        if {[$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[$box getDX] >= [$box getDY]} {
          set direction hor
          set width [$box getDY]
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set length [$box getDX]
        } else {
          set direction ver
          set width [$box getDX]
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set length [$box getDY]
        }
        set part core
        if {[$box getWireShapeType] eq "FOLLOWPIN"} {
          set part rails
        } else {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach macro $macro_boxes {
            lassign $macro x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
              set part macros
              break
            }
          }
        }
        dict lappend groups [list $layer $part $direction $width] [list $centre $length]
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key layer part direction width
      set pieces [dict get $groups $key]
      set centres [lsort -integer -unique [lmap piece $pieces {lindex $piece 0}]]
      set steps [dict create]
      for {set i 1} {$i < [llength $centres]} {incr i} {
        dict incr steps [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
      }
      set pitch -
      if {[dict size $steps]} {
        set pitch [format %.2f [expr {double([lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]) / $dbu}]]
      }
      set length 0
      foreach piece $pieces {
        incr length [lindex $piece 1]
      }
      lappend lines [format "%-4s %-9s %-10s %-5s %8.2f %7d %7d %9s %11.1f" $net_name $layer $part $direction \
        [expr {double($width) / $dbu}] [llength $centres] [llength $pieces] $pitch [expr {double($length) / $dbu}]]
    }
    dict for {pair count} $via_counts {
      lappend lines [format "%-4s vias %-21s %7d" $net_name $pair $count]
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend lines [format "%-4s pin  %-9s %.2f %.2f %.2f %.2f" $net_name [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
        }
      }
    }
  }

  lappend lines ""
  set failed {}
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $work/$net_name.grid_errors.rpt} message]} {
      lappend lines "check_power_grid $net_name: FAIL, $message"
      lappend failed $net_name
    } else {
      lappend lines "check_power_grid $net_name: all shapes connected"
    }
  }
  set file [open $out/grid.txt w]
  puts $file [join $lines \n]
  close $file
  if {[llength $failed]} {
    error "handoff: supply grid of $failed not connected, see $work"
  }

} elseif {$step eq "extract"} {
  # Sign-off's extractor and rules, run in OpenROAD on the DEF. The rules are nominal only, so the
  # slow and fast files take the nominal extraction with their capacitance unit scaled, and
  # resistance stays nominal. Vias keep the technology LEF's resistance, as sign-off sets them.
  read_cell_views
  read_def $::env(HANDOFF_DEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $work/nominal.spef
  write_spef $nominal

  foreach corner $corners {
    set source [open $nominal r]
    set target [open $out/${name}_$corner.spef w]
    set found 0
    while {[gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $target "*C_UNIT $::env(HANDOFF_CAPACITANCE_$corner) PF"
        set found 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$found} {
      error "handoff: no capacitance unit of 1 pF in $nominal"
    }
  }
  file delete $nominal

} elseif {$step in $corners} {
  # one corner alone, since with several loaded every view gets the slow clock-to-output
  read_cell_views
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
  }
  if {[llength [get_libs *]] != [llength $::env(HANDOFF_LIB_FILES)]} {
    error "handoff: [llength [get_libs *]] libraries loaded for the $step corner"
  }
  read_def $::env(HANDOFF_DEF)
  set spef $out/${name}_$step.spef

  # The port budgets count from the mean clock arrival, which the constraints measure while they
  # are read, so the wires are read first. The constraints come from a copy without
  # set_driving_cell, so that no model counts the clock port's driving cell into its arcs.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $work/$constraints/[lindex $modes 0].sdc
  read_spef $spef
  puts "$step: [check_annotation $spef] drivers without load and parasitics"

  set scene [sta::cmd_scene]
  set slacks [list [slack_line $step [$scene name]]]

  set file [open $work/$step.clocks.txt w]
  puts $file [join [clock_arrival_lines $step] \n]
  close $file

  write_timing_model -library_name ${name}_$step $out/${name}_$step.lib

  # The functional constraints as given, read over the model's copy, put the driving cells back,
  # so that the slack shows what leaving them out moves.
  read_sdc $constraints/[lindex $modes 0].sdc
  lappend slacks [slack_line "$step given" [$scene name]]
  puts [join $slacks \n]
  set file [open $work/$step.slack.txt w]
  puts $file [join $slacks \n]
  close $file

} elseif {$step eq "constraints"} {
  # every mode of the session at every corner with its own parasitics, so that each port budget
  # counts from the register whose clock arrival is nearest the mean at all three corners
  set session $modes
  if {[info exists ::env(HANDOFF_MODES)]} {
    set session $::env(HANDOFF_MODES)
  }
  read_cell_views
  foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
      read_liberty $lib
    }
  }
  read_def $::env(HANDOFF_DEF)
  foreach corner $corners {
    read_spef -name $corner $out/${name}_$corner.spef
  }
  foreach mode $session {
    set_mode $mode
  }
  foreach mode $session {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(HANDOFF_LIBS_$corner) -spef $corner
    }
  }
  # shift last, as in the flow, so that no other mode's budgets count from a register that only
  # shift clocks from clk
  set ::clock_tree_built 1
  foreach mode [concat [lsearch -all -inline -not -exact $session shift] [lsearch -all -inline -exact $session shift]] {
    read_sdc -mode $mode $constraints/$mode.sdc
  }

  foreach mode $session {
    set file_name [sdc_file $mode]
    write_sdc -mode $mode $file_name

    # The driving cells are written with one corner's library name, which the others lack, so
    # they keep the cell alone as the constraints give it.
    set file [open $file_name r]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $file_name w]
    puts -nonewline $file $text
    close $file
  }

} elseif {$step eq "check"} {
  # the abstract against the tap record
  read_lef $::env(TECH_LEF)
  read_lef $out/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "handoff: $out/$name.lef has no macro $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set signal_pins {}
  set supply_boxes {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend supply_boxes [list [$term getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    } else {
      lappend signal_pins [$term getName]
    }
  }
  set taps {}
  set file [open $out/taps.txt r]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line net edge x1 y1 x2 y2
    lappend taps [list $net TopMetal1 {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
  close $file
  if {[lsort $taps] ne [lsort $supply_boxes]} {
    error "handoff: supply pins of the abstract are not the taps of the tap record"
  }
  set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  if {$obstructed ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
    error "handoff: the abstract obstructs $obstructed"
  }
  puts "check: $name.lef has [llength $signal_pins] signal pins, [llength $supply_boxes] supply pins on the taps and obstructions on $obstructed"

  # each timing model: its cell, the abstract's pins, and clock-to-output falling from slow to fast
  set delays {}
  foreach corner $corners {
    read_liberty $out/${name}_$corner.lib
    set cell [get_lib_cells -quiet ${name}_$corner/$name]
    if {$cell eq ""} {
      error "handoff: ${name}_$corner.lib has no cell $name"
    }
    set pins [lsort [lmap pin [get_lib_pins ${name}_$corner/$name/*] {get_name $pin}]]
    if {$pins ne [lsort $signal_pins]} {
      error "handoff: the pins of ${name}_$corner.lib are not those of the abstract"
    }
    lappend delays [clock_to_output $out/${name}_$corner.lib]
    puts "check: ${name}_$corner.lib has [llength $pins] pins, clock to output up to [lindex $delays end] ns"
  }
  if {!([lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2])} {
    error "handoff: clock to output of the slow, typical and fast models is $delays ns"
  }

} elseif {$step eq "netlist"} {
  # The netlist with the constraints and the parasitics of one corner, as the integrator times it.
  # Sign-off's own parasitics of the layout stand in for the hand-off's to time the netlist and the
  # constraints alone.
  set corner $::env(HANDOFF_CORNER)
  set spef $::env(HANDOFF_SPEF)
  set label $::env(HANDOFF_LABEL)
  read_cell_views
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $out/$name.v
  link_design $name
  set file [open $work/netlist_cells.txt r]
  set cell_count [string trim [read $file]]
  close $file
  if {[llength [get_cells *]] != $cell_count} {
    error "handoff: $name.v has [llength [get_cells *]] cells, the layout $cell_count without fill"
  }

  # each mode's constraints as delivered, with the parasitics read after them as sign-off does
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $::env(HANDOFF_LIB_FILES)
  }
  foreach mode $modes {
    read_sdc -mode $mode [sdc_file $mode]
  }
  read_spef $spef
  set dangling [check_annotation $spef]
  set lines {}
  foreach mode $modes {
    set_mode $mode
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
      error "handoff: [file tail [sdc_file $mode]] creates no clock"
    }
    lappend lines [format "check: %s corner, %s.v with %d cells, %s with clocks %s, %s on every loaded net\
      (%d drivers without load): setup %.3f, hold %.3f" $corner $name $cell_count [file tail [sdc_file $mode]] \
      $clocks [file tail $spef] $dangling [worst_slack -max -scene $mode] [worst_slack -min -scene $mode]]
    lappend slacks [slack_line "$mode $corner" $mode]
  }
  puts [join $lines \n]
  set file [open $work/netlist_${label}_$corner.slack.txt w]
  puts $file [join $slacks \n]
  close $file

} else {
  error "handoff: unknown step $step"
}
