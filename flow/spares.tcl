# Spare groups at the sites that scripts/spare_sites.py found on the global placement. Every input
# is tied low, the flip-flop's clock and reset too, so that the spares hold still; their outputs stay
# open. They are made after the scan chains are stitched, so that no chain takes a spare flip-flop,
# and kept from repair, which would remove them.
set spare_def $::env(FLOW_DIR)/place/global_place.def
set spare_sites $::env(FLOW_DIR)/place/spare_sites.txt
write_def $spare_def
exec python3 scripts/spare_sites.py --def $spare_def --lef {*}$::env(ADDITIONAL_LEFS) \
  --pitch-x $::env(SPARE_PITCH_X) --pitch-y $::env(SPARE_PITCH_Y) --halo $::env(SPARE_HALO) \
  --radius $::env(SPARE_RADIUS) --coverage $::env(SPARE_COVERAGE) --least-groups $::env(SPARE_GROUPS) \
  --anchor $::env(SPARE_ANCHOR) --anchor-groups $::env(SPARE_ANCHOR_GROUPS) \
  --anchor-radius $::env(SPARE_ANCHOR_RADIUS) --out $spare_sites >@ stdout

set spare_masters {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 \
  mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a group whose site lies in a region (the code window) joins it, since the legalizer keeps every
# other cell out of a region
proc spare_region {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

proc spare_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set region [spare_region $x $y]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

set spare_cells {}
set spare_nets {}
set groups 0
set sites [open $spare_sites r]
while {[gets $sites line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line prefix x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set ties {}
  foreach index {0 1 2} {
    set tie [spare_cell sg13g2_tielo ${prefix}_tie$index $x $y]
    set net [odb::dbNet_create $block ${prefix}_low$index]
    [$tie findITerm L_LO] connect $net
    lappend ties $net
    lappend spare_nets $net
    lappend spare_cells $tie
  }
  set load 0
  foreach {kind master} $spare_masters {
    set inst [spare_cell $master ${prefix}_$kind $x $y]
    lappend spare_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $ties [expr {$load % 3}]]
        incr load
      }
    }
  }
  incr groups
}
close $sites
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells in $groups groups"
