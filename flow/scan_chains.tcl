# Scan chains stitched by location after global placement. The flops are cut into vertical strips
# of equal count, one chain each from west to east like the scan pins on the south edge. A chain
# runs north through the west half of its strip and back south through the east half, in bands
# that turn at each end, so that both its ends lie near the south edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(20.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

proc band_order {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  if {!$upward} {
    set keyed [lreverse $keyed]
  }
  lmap item $keyed { lindex $item 2 }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster sg13g2_and2_1]
set report [open $::env(FLOW_DIR)/place/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
    [band_order [lrange $strip $middle end] $band 0]]

  # a synchronizer's first stage never ends a chain, so that it drives nothing but its second stage
  # and a scan input
  set end [expr {[llength $order] - 1}]
  set index $end
  while {$index > 0 && [string match *stage_1* [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index != $end} {
    set keeper [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keeper
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
  }

  # the scan output reads the chain only in test mode, as the interface asks for 0 in functional use
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] + round(5.0 * $dbu)}]
  $gate setPlacementStatus PLACED

  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
