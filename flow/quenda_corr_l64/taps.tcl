# Tap pads, five for each rail on TopMetal1, three on the north edge and two on the south. Each pad
# is a bar along the die's edge across TAP_STRAPS straps of its rail, so that a tap feeds several
# TopMetal1 straps at once, and through them the Metal5 straps that they cross. The other rail's
# straps within a bar's span stop short of it.
#
# A tap stands where no macro lies under its bar within TAP_CLEARANCE of its edge, so that its
# current spreads through the core grid before it reaches a macro's supply pins. Each place of
# TAP_PLACES (a fraction of the die's width) takes a VDD bar and a VSS bar side by side, moved to
# the nearest straps that keep that clearance.
set tap_height 6.0
set tap_gap 2.0
set strap_count $::env(TAP_STRAPS)
set clearance $::env(TAP_CLEARANCE)
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]
set half_span [expr {0.5 * ($strap_count - 1) * $top_pitch + 0.5 * $top_width}]

# strap middles of each rail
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

# macros within the clearance of each edge
set macro_spans(north) {}
set macro_spans(south) {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  if {$die_height - double([$box yMax]) / $dbu < $clearance} {
    lappend macro_spans(north) $span
  }
  if {double([$box yMin]) / $dbu < $clearance} {
    lappend macro_spans(south) $span
  }
}

set top_gap_to_macro [expr {0.5 * $top_pitch}]
proc bar_is_clear {edge middle} {
  foreach span $::macro_spans($edge) {
    lassign $span west east
    if {$middle + $::half_span + $::top_gap_to_macro > $west && $middle - $::half_span - $::top_gap_to_macro < $east} {
      return 0
    }
  }
  return 1
}

# a VDD bar and a VSS bar east of it for each place, on the nearest clear straps
set bars {}
foreach {edge fraction} $::env(TAP_PLACES) {
  set wanted [expr {$fraction * $die_width}]
  set best {}
  foreach middle $strap_middles(VDD) {
    set partner [expr {$middle + $strap_count * $top_pitch - 0.5 * $top_pitch}]
    set found 0
    foreach other $strap_middles(VSS) {
      if {abs($other - $partner) < 0.01} {
        set partner $other
        set found 1
      }
    }
    if {!$found} {
      continue
    }
    if {![bar_is_clear $edge $middle] || ![bar_is_clear $edge $partner]} {
      continue
    }
    set distance [expr {abs($middle + 0.5 * ($partner - $middle) - $wanted)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $middle $partner]
    }
  }
  if {$best eq {}} {
    error "no clear straps for a tap pair near x $wanted on the $edge edge"
  }
  lappend bars VDD $edge [lindex $best 1] VSS $edge [lindex $best 2]
}

# the other rail's straps stop short of each bar
foreach {net_name edge middle} $bars {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set west [expr {round(($middle - $half_span - $tap_gap) * $dbu)}]
  set east [expr {round(($middle + $half_span + $tap_gap) * $dbu)}]
  set limit [expr {round(($tap_height + $tap_gap) * $dbu)}]
  set die_top [expr {round($die_height * $dbu)}]
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tap_layer || [$box xMax] <= $west || [$box xMin] >= $east} {
        continue
      }
      set box_coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $box_coordinates x_min y_min x_max y_max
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

# the bars, each the block pin of its tap
set tap_file [open $stage_dir/taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $term setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {bar_net edge middle} $bars {
    if {$bar_net ne $net_name} {
      continue
    }
    if {$edge eq "north"} {
      set tap_box [list [expr {$middle - $half_span}] [expr {$die_height - $tap_height}] [expr {$middle + $half_span}] $die_height]
    } else {
      set tap_box [list [expr {$middle - $half_span}] 0 [expr {$middle + $half_span}] $tap_height]
    }
    set tap_dbu [lmap value $tap_box {expr {round($value * $dbu)}}]
    odb::dbSBox_create $swire $tap_layer {*}$tap_dbu STRIPE
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $tap_layer {*}$tap_dbu
    puts $tap_file [format "%s %s %.2f %.2f %.2f %.2f" $net_name $edge {*}$tap_box]
  }
}
close $tap_file
