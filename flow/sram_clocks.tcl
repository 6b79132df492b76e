# Each SRAM's clock pins are taken off their leaf and driven by a cell of their own from a net
# higher in the tree, so that the SRAM is clocked SRAM_CLOCK_ADVANCE (ns, slow corner, by cell)
# before the mean of the registers. Where the net up the tree carries the inverted clock, that cell
# is an inverter. Only a net with fewer than TREE_FANOUT loads can take the new cell, which stands
# beside the net's sink on the way to the SRAM, so that the net gains only a short stub. The tap is
# taken early, and buffers by the SRAM make up the rest, measured.
set block [ord::get_db_block]
estimate_parasitics -placement

# arrival of the clock's rising edge at a pin, and whether it arrives there as a falling one
proc edge_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
  foreach {edge inverted} {r 0 f 1} {
    if {[regexp "\\(clk \\^\\) \[^\n\]*$edge (-?\[0-9\]\[-0-9.e\]*):(-?\[0-9\]\[-0-9.e\]*)" $text -> early late]} {
      return [list [expr {($early + $late) / 2}] $inverted]
    }
  }
  error "sram_clocks: no clk arrival at $pin in $scene"
}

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
  return [expr {$total / $count}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_inverter {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

proc sram_advances {scene} {
  set mean [register_mean $scene]
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::sram_advance [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/A_CLK]
      lappend lines [format "sram_clocks: %s %s advance %+.3f ns" [$inst getName] $scene \
        [expr {$mean - [clock_pin_arrival $pin $scene clk]}]]
    }
  }
  return $lines
}

set sram_advance [dict create]
foreach item $::env(SRAM_CLOCK_ADVANCE) {
  lassign [split $item =] cell value
  dict set sram_advance $cell $value
}
set mean [register_mean func_slow]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set srams {}
foreach inst [$block getInsts] {
  if {[dict exists $sram_advance [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set chains [dict create]
set sram_tap_lead 0.2
set sram_tolerance 0.05
set index 0
foreach inst $srams {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set clock_iterms {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      lappend clock_iterms $iterm
    }
  }
  set leaf [[lindex $clock_iterms 0] getNet]
  set now [clock_pin_arrival [get_pins $name/A_CLK] func_slow clk]
  set target [expr {$mean - [dict get $sram_advance $master]}]

  # the leaf driver's stage delay stands for that of the new cell
  set leaf_driver [[driver_of $leaf] getInst]
  set stage [expr {$now - [lindex [edge_arrival [$leaf_driver getName]/A func_slow] 0]}]

  # nets up the tree with room for one more load, and the arrival at their sink on the way here;
  # the tap is the latest of them that comes a little before the aim with one cell
  set best {}
  set earliest {}
  set net $leaf
  while {[set driver [driver_of $net]] ne "NULL"} {
    set cell [$driver getInst]
    if {![string match sg13g2_buf* [[$cell getMaster] getName]] && ![is_inverter $cell]} {
      break
    }
    set up [[$cell findITerm A] getNet]
    if {$up eq "NULL"} {
      break
    }
    lassign [edge_arrival [$cell getName]/A func_slow] arrival inverted
    if {[load_count $up] < $::env(TREE_FANOUT)} {
      set estimate [expr {$arrival + $stage}]
      set candidate [list $estimate $up $inverted $cell]
      if {$estimate <= $target - $::sram_tap_lead && ($best eq "" || $estimate > [lindex $best 0])} {
        set best $candidate
      }
      if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
        set earliest $candidate
      }
    }
    set net $up
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    error "sram_clocks: no net up the tree of $name has room for another load"
  }
  lassign $best estimate up inverted beside

  set cell_master [expr {$inverted ? $inverter_master : $buffer_master}]
  set new_cell [odb::dbInst_create $block $cell_master clkbuf_sram_${index}_0]
  set new_net [odb::dbNet_create $block clknet_sram_${index}_0]
  $new_net setSigType CLOCK
  [$new_cell findITerm A] connect $up
  [$new_cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $new_net
  $new_cell setLocation {*}[$beside getLocation]
  $new_cell setPlacementStatus PLACED
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set chains $name [list $inst $new_net 1 [dict get $sram_advance $master]]
  puts [format "sram_clocks: %s taps %s (%s), estimate %+.3f ns against the registers' mean, aim %+.3f ns" \
    $name [$up getName] [expr {$inverted ? "inverted" : "true"}] [expr {$mean - $estimate}] [dict get $sram_advance $master]]

  # a leaf left without loads goes, with its driver
  if {[load_count $leaf] == 0} {
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf
  }
  incr index
}

# Buffers are added at the SRAM's end of each chain while the SRAM is still early by more than the
# tolerance, the arrivals measured again after each round.
for {set round 0} {$round < 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set mean [register_mean func_slow]
  set added 0
  dict for {name chain} $chains {
    lassign $chain inst last_net length aim
    set advance [expr {$mean - [clock_pin_arrival [get_pins $name/A_CLK] func_slow clk]}]
    if {$advance <= $aim + $::sram_tolerance || $length >= 6} {
      continue
    }
    set new_cell [odb::dbInst_create $block $buffer_master clkbuf_sram_[lsearch [dict keys $chains] $name]_$length]
    set new_net [odb::dbNet_create $block clknet_sram_[lsearch [dict keys $chains] $name]_$length]
    $new_net setSigType CLOCK
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    [$new_cell findITerm A] connect $last_net
    [$new_cell findITerm X] connect $new_net
    set box [$inst getBBox]
    $new_cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$inst getOrient] in {R0 MY} ? [$box yMin] - 5000 : [$box yMax] + 5000}]
    $new_cell setPlacementStatus PLACED
    dict set chains $name [list $inst $new_net [expr {$length + 1}] $aim]
    incr added
  }
  if {!$added} {
    break
  }
}

foreach scene {func_slow func_fast} {
  puts [join [sram_advances $scene] \n]
}
