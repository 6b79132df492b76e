# Tap pins, five for each rail on TopMetal1. The north taps split the north edge in thirds and the
# south taps split the south edge in halves; each stands on the strap of its rail nearest the
# middle of its part, over the last 10 um of the strap.
set tap_length 10.0
set tap_places [list \
  north [expr {$die_width / 6.0}] north [expr {$die_width / 2.0}] north [expr {5.0 * $die_width / 6.0}] \
  south [expr {$die_width / 4.0}] south [expr {3.0 * $die_width / 4.0}]]
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]
set tap_file [open $stage_dir/taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_middles {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tap_layer && [$box getDY] > [$box getDX]} {
        lappend strap_middles [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
      }
    }
  }
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $term setSpecial
  foreach {edge wanted} $tap_places {
    set best [lindex $strap_middles 0]
    foreach middle $strap_middles {
      if {abs($middle - $wanted) < abs($best - $wanted)} {
        set best $middle
      }
    }
    if {$edge eq "north"} {
      set tap_box [list [expr {$best - $top_width / 2}] [expr {$die_height - $tap_length}] [expr {$best + $top_width / 2}] $die_height]
    } else {
      set tap_box [list [expr {$best - $top_width / 2}] 0 [expr {$best + $top_width / 2}] $tap_length]
    }
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $tap_layer {*}[lmap value $tap_box {expr {round($value * $dbu)}}]
    puts $tap_file [format "%s %s %.2f %.2f %.2f %.2f" $net_name $edge {*}$tap_box]
  }
}
close $tap_file
