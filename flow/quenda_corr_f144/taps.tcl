# Tap pins of release 1.6, five for each rail on TopMetal1 at the same places: the north taps
# split the north edge in thirds and the south taps split the south edge in halves, each over the
# last 10 um of the strap of its rail nearest the middle of its part. Under each pin a bar along the
# die's edge joins TAP_STRAPS straps of its rail, running away from the other rail's pin, so that a tap
# feeds several TopMetal1 straps at once and through them the Metal5 straps that they cross. The
# other rail's straps within a bar's span stop short of it.
set tap_length 10.0
set bar_height 6.0
set bar_gap 2.0
set strap_count $::env(TAP_STRAPS)
set tap_places [list \
  north [expr {$die_width / 6.0}] north [expr {$die_width / 2.0}] north [expr {5.0 * $die_width / 6.0}] \
  south [expr {$die_width / 4.0}] south [expr {3.0 * $die_width / 4.0}]]
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]

foreach net_name {VDD VSS} {
  set middles {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tap_layer && [$box getDY] > [$box getDX]} {
        lappend middles [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
      }
    }
  }
  set strap_middles($net_name) [lsort -real -unique $middles]
}

# the pin places, and the bar of each, which runs away from the other rail's pin of the same place
set taps {}
foreach {edge wanted} $tap_places {
  foreach net_name {VDD VSS} {
    set best [lindex $strap_middles($net_name) 0]
    foreach middle $strap_middles($net_name) {
      if {abs($middle - $wanted) < abs($best - $wanted)} {
        set best $middle
      }
    }
    set place($net_name) $best
  }
  foreach net_name {VDD VSS} other {VSS VDD} {
    set direction [expr {$place($net_name) > $place($other) ? 1 : -1}]
    set far [expr {$place($net_name) + $direction * ($strap_count - 1) * $top_pitch}]
    set bar_west [expr {min($place($net_name), $far) - $top_width / 2}]
    set bar_east [expr {max($place($net_name), $far) + $top_width / 2}]
    lappend taps $net_name $edge $place($net_name) $bar_west $bar_east
  }
}

# the other rail's straps stop short of each bar
set die_top [expr {round($die_height * $dbu)}]
foreach {net_name edge middle bar_west bar_east} $taps {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set west [expr {round(($bar_west - $bar_gap) * $dbu)}]
  set east [expr {round(($bar_east + $bar_gap) * $dbu)}]
  set limit [expr {round(($bar_height + $bar_gap) * $dbu)}]
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tap_layer || [$box xMax] <= $west || [$box xMin] >= $east} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      if {$edge eq "south" && $y_min < $limit} {
        set y_min $limit
      } elseif {$edge eq "north" && $y_max > $die_top - $limit} {
        set y_max [expr {$die_top - $limit}]
      } else {
        continue
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $tap_layer $x_min $y_min $x_max $y_max $shape
    }
  }
}

# bars and pins
set tap_file [open $stage_dir/taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $term setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {bar_net edge middle bar_west bar_east} $taps {
    if {$bar_net ne $net_name} {
      continue
    }
    if {$edge eq "north"} {
      set bar [list $bar_west [expr {$die_height - $bar_height}] $bar_east $die_height]
      set tap_box [list [expr {$middle - $top_width / 2}] [expr {$die_height - $tap_length}] [expr {$middle + $top_width / 2}] $die_height]
    } else {
      set bar [list $bar_west 0 $bar_east $bar_height]
      set tap_box [list [expr {$middle - $top_width / 2}] 0 [expr {$middle + $top_width / 2}] $tap_length]
    }
    odb::dbSBox_create $swire $tap_layer {*}[lmap value $bar {expr {round($value * $dbu)}}] STRIPE
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $tap_layer {*}[lmap value $tap_box {expr {round($value * $dbu)}}]
    puts $tap_file [format "%s %s %.2f %.2f %.2f %.2f" $net_name $edge {*}$tap_box]
  }
}
close $tap_file
