# Fill is taken out for the legalizer and put back, under its own names, wherever no new or moved
# cell landed; only the gaps left over get new fill.
proc take_out_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
      lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

proc put_back_fill {fill prefix} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  foreach entry $fill {
    lassign $entry name master location orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set clear 1
    if {[dict exists $taken [$box yMin]]} {
      foreach span [dict get $taken [$box yMin]] {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      $inst setPlacementStatus PLACED
      $inst setSourceType DIST
      incr restored
    } else {
      odb::dbInst_destroy $inst
    }
  }
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  return [expr {[llength $fill] - $restored}]
}
