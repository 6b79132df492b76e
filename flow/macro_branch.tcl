# The accumulator SRAMs read from a clock about MACRO_BRANCH_ADVANCE (ns, slow corner) ahead of the
# registers' mean, since their clock to A_DOUT takes most of the period. The tree builder can give
# them no such lead: at the east edge of the block they sit at the far end of the tree. Their clock
# pins are therefore taken off the clock before the tree is built and fed afterwards by a branch of
# their own: a trunk of repeaters from the clk port along MACRO_BRANCH_PATH, a buffer for each macro
# column between its pairs and a leaf in each pair's channel between the pins. The registers' tree is then held back
# by buffers at its root until the mean advance reaches the aim, and a leaf that comes out earlier
# than the aim gets buffers of its own.
set branch_tolerance 0.05

proc branch_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_BRANCH_CELL)} {
      lappend found $inst
    }
  }
  return $found
}

proc branch_detach {} {
  set ::branch_pins [dict create]
  foreach inst [branch_macros] {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend ::branch_pins [$inst getName] $iterm
        $iterm disconnect
      }
    }
  }
  puts "macro_branch: [dict size $::branch_pins] macros taken off the clock before the tree"
}

proc branch_cell {master name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc branch_advances {scene mean} {
  set advances [dict create]
  foreach name [dict keys $::branch_pins] {
    dict set advances $name [expr {$mean - [clock_pin_arrival [get_pins $name/A_CLK] $scene clk]}]
  }
  return $advances
}

proc branch_measure {} {
  detailed_placement
  estimate_parasitics -placement
  return [branch_advances func_slow [branch_register_mean_scene func_slow]]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
}

proc branch_build {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set aim $::env(MACRO_BRANCH_ADVANCE)

  # trunk: a repeater at every MACRO_BRANCH_STEP um along the path, the last at its end
  set path $::env(MACRO_BRANCH_PATH)
  set step $::env(MACRO_BRANCH_STEP)
  set points {}
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set parts [expr {max(1, int(ceil($length / $step)))}]
    for {set k 0} {$k < $parts} {incr k} {
      lappend points [expr {$x0 + ($x1 - $x0) * $k / $parts}] [expr {$y0 + ($y1 - $y0) * $k / $parts}]
    }
  }
  lappend points {*}[lrange $path end-1 end]
  set net $port_net
  set index 0
  foreach {x y} $points {
    set net [branch_cell sg13g2_buf_16 clkbuf_branch_trunk_$index $x $y $net]
    incr index
  }
  set ::branch_trunk_first clkbuf_branch_trunk_0
  lassign [lrange $path end-1 end] hub_x hub_y

  # a leaf between the clock pins of each pair, a buffer for each column on the trunk's level
  set pairs [dict create]
  dict for {name iterms} $::branch_pins {
    regsub {_b[0-9]+_} $name {_b_} pair
    dict lappend pairs $pair {*}$iterms
  }
  set columns [dict create]
  dict for {pair iterms} $pairs {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [iterm_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    dict set columns [format %.0f [mean_of $xs]] $pair [list [mean_of $xs] [mean_of $ys] $iterms]
  }
  set column_index 0
  set ::branch_leaves [dict create]
  dict for {column column_pairs} $columns {
    set column_y [mean_of [lmap leaf [dict values $column_pairs] {lindex $leaf 1}]]
    set column_net [branch_cell sg13g2_buf_8 clkbuf_branch_column_$column_index $column $column_y $net]
    set leaf_index 0
    dict for {pair leaf} $column_pairs {
      lassign $leaf x y iterms
      set leaf_name clkbuf_branch_leaf_${column_index}_$leaf_index
      set leaf_net [branch_cell sg13g2_buf_8 $leaf_name $x $y $column_net]
      foreach iterm $iterms {
        $iterm connect $leaf_net
      }
      dict set ::branch_leaves $leaf_name [list $leaf_net $iterms 0]
      incr leaf_index
    }
    incr column_index
  }

  # the registers' tree held back at its root until the mean advance reaches the aim
  set stage_master sg13g2_buf_4
  set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set dbu [$block getDbUnitsPerMicron]
  set port_x [expr {0.5 * ([$port_box xMin] + [$port_box xMax]) / $dbu}]
  set port_y [expr {0.5 * ([$port_box yMin] + [$port_box yMax]) / $dbu}]
  set stages 0
  for {set round 0} {$round < 40} {incr round} {
    set advances [branch_measure]
    set mean_advance [mean_of [dict values $advances]]
    puts [format "macro_branch: %d root stages, mean advance %+.3f ns, aim %+.3f ns" $stages $mean_advance $aim]
    if {$mean_advance >= $aim - $::branch_tolerance} {
      break
    }
    set stage_net [branch_cell $stage_master clkbuf_branch_root_$stages [expr {$port_x + 20.0}] $port_y $port_net]
    foreach iterm [$port_net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && $owner ne "clkbuf_branch_root_$stages" && $owner ne $::branch_trunk_first} {
        $iterm disconnect
        $iterm connect $stage_net
      }
    }
    incr stages
  }

  # leaves early by more than the tolerance take buffers at the pins' end
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {leaf entry} $::branch_leaves {
      lassign $entry last_net iterms length
      set leaf_advance [mean_of [lmap iterm $iterms {dict get $advances [[$iterm getInst] getName]}]]
      if {$leaf_advance <= $aim + $::branch_tolerance} {
        continue
      }
      lassign [iterm_centre [lindex $iterms 0]] x y
      set new_net [branch_cell sg13g2_buf_4 ${leaf}_pad_$length $x $y $last_net]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
      dict set ::branch_leaves $leaf [list $new_net $iterms [expr {$length + 1}]]
      incr added
    }
    if {!$added} {
      break
    }
    set advances [branch_measure]
  }

  foreach scene {func_slow func_fast} {
    set mean [branch_register_mean_scene $scene]
    dict for {name advance} [branch_advances $scene $mean] {
      puts [format "macro_branch: %s %s advance %+.3f ns" $name $scene $advance]
    }
  }
}

proc branch_register_mean_scene {scene} {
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
