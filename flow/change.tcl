source flow/read_libraries.tcl
read_db $::env(CHANGE_BASE_ODB)
source flow/routing_layers.tcl
set stage_dir $::env(FLOW_DIR)/change
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental -allow_congestion

# patch helpers, called by the generated patch
set new_cells {}
set touched [dict create]
set old_roots {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "change: no cell $name in the libraries"
  }
  return $master
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name in the routed database"
  }
  return $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "change: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc eco_cell {master name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "change: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  lappend ::new_cells $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# An input port meets logic only through its port buffer, so a cone takes the buffer's output.
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "change: no port $name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [$master getName]]} {
        set net [[[$iterm getInst] getFirstOutput] getNet]
        touch $net
        return $net
      }
    }
    error "change: input $name has no port buffer"
  }
  return $net
}

# A cone input on a register's Q_N, which the scan flops lack, gets an inverter on Q.
proc eco_pin_net {inst_name pin} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" && $pin eq "Q_N" && [$inst findITerm Q] ne "NULL"} {
    set net [eco_pin_net $inst_name Q]
    set inverted [eco_net eco_inverted_[llength $::new_cells]]
    set inverter [eco_cell sg13g2_inv_1 eco_inverter_[llength $::new_cells]]
    eco_connect $inverter A $net
    eco_connect $inverter Y $inverted
    return $inverted
  }
  if {$iterm eq "NULL"} {
    error "change: [[$inst getMaster] getName] $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_net eco_open_[llength $::new_cells]]
    $iterm connect $net
  }
  touch $net
  return $net
}

proc eco_move_pin {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_roots $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_move_output {port net} {
  set old [eco_port_net $port]
  set driver [$old getFirstOutput]
  if {$driver eq "NULL"} {
    error "change: output $port has no driver"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  set replacement [eco_net eco_replaced_[llength $::new_cells]]
  $driver disconnect
  $driver connect $replacement
  lappend ::old_roots $replacement
  touch $replacement
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $old
    }
  }
  touch $old
}

source $stage_dir/patch.tcl
puts "change: [llength $eco_points] changed points, [llength $new_cells] cells in their new cones"

# The old cones' gates that now drive nothing are removed, from the changed points back.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$inst getFirstOutput] ne "NULL"}]
}

proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      if {[$net getBTermCount] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set removed {}
set pending $old_roots
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![combinational $inst] || [lsearch -exact $new_cells $inst] >= 0 || ![unloaded $inst]} {
    continue
  }
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      touch $input
      if {[$iterm isInputSignal]} {
        lappend pending $input
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "change: [llength $removed] gates of the old cones removed"

# Spare groups at the places of spare_sites.txt. Every input is tied low, the flip-flop's reset too,
# so that the spares hold still; their outputs stay open. No repair or sweep may touch them.
set spare_masters {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 \
  mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1}
set spares {}
set tie_nets {}
set groups 0
set sites [open $stage_dir/spare_sites.txt r]
while {[gets $sites line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line row column x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set prefix [format "spare_%02d_%02d" $row $column]
  set ties {}
  foreach index {0 1 2} {
    set tie [eco_cell sg13g2_tielo ${prefix}_tie$index]
    set net [eco_net ${prefix}_low$index]
    eco_connect $tie L_LO $net
    lappend ties $net
    lappend tie_nets $net
    lappend spares [list $tie $x $y]
  }
  set load 0
  foreach {kind master} $spare_masters {
    set inst [eco_cell $master ${prefix}_$kind]
    lappend spares [list $inst $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        eco_connect $inst [[$iterm getMTerm] getName] [lindex $ties [expr {$load % 3}]]
        incr load
      }
    }
  }
  incr groups
}
close $sites
foreach entry $spares {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "change: [llength $spares] spare cells in $groups groups"

# Cone cells start at the middle of the old cells that their outputs reach (the changed registers),
# so that each cone sits by its registers and only its inputs run far. Spares start at their site.
set cone_cells [dict create]
foreach inst $new_cells {
  if {![string match spare_* [$inst getName]]} {
    dict set cone_cells [$inst getName] $inst
  }
}

proc sink_centre {inst} {
  set seen [dict create [$inst getName] 1]
  set pending [list $inst]
  set xs {}
  set ys {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set owner [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$owner getName]]} {
          continue
        }
        dict set seen [$owner getName] 1
        if {[dict exists $::cone_cells [$owner getName]]} {
          lappend pending $owner
        } elseif {[$owner isPlaced]} {
          set box [$owner getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {![llength $xs]} {
    error "change: [$inst getName] reaches no placed cell"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# A group whose site lies in a region (the code window) joins it, since the legalizer keeps
# every other cell out of a region.
proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

foreach entry $spares {
  lassign $entry inst x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
}
foreach inst [dict values $cone_cells] {
  $inst setLocation {*}[sink_centre $inst]
  $inst setPlacementStatus PLACED
}

source flow/keep_fill.tcl
set fill [take_out_fill]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set displaced [put_back_fill $fill ECO_FILL_]
global_connect
check_placement
puts "change: $displaced fill cells of 1.0 gave way to new cells"

# only nets whose pins changed or moved lose their wires
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "change: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $stage_dir/change_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# lists for the records and the pictures
set file [open $stage_dir/new_cells.txt w]
foreach inst $new_cells {
  if {![string match spare_* [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
set file [open $stage_dir/removed_cells.txt w]
puts $file [join $removed \n]
close $file
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "change: $moved cells of 1.0 moved"

write_db $stage_dir/change.odb
write_def $stage_dir/change.def
check_antennas -report_file $stage_dir/antenna.txt
