# Balanced buffer trees for the two resets and scan_en. Timing repair buffers a high-fanout net
# as a chain along the placement, which gave the core reset 21 levels, so each tree is built here
# from the placed sinks: clusters of at most TREE_FANOUT loads by recursive bisection, a buffer at
# each cluster's centre, and the same again on the buffers. The tree's cells are kept from timing
# repair, which removes buffers on nets that a mode holds constant. The scan_en tree leaves its nets
# free, so that long ones still get repeaters. The reset trees are finished here, with repeaters and
# sizes of their own, and their nets are kept from repair too, which had strung up to 24 repeaters
# and fanout buffers on single branches and spread the core reset's arrival over 4 ns.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree_fanout $::env(TREE_FANOUT)
set tree_cells {}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Split the nodes, {x y iterm} each, into groups of at most size loads, nearest together. With a
# reach in um, a group is split further until its buffer reaches every node within that.
proc bisect {nodes size {reach {}}} {
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  if {$groups <= 1 && $reach ne "" && $count > 1 && [lindex [cluster_centre $nodes] 2] > $reach} {
    set groups 2
  }
  if {$groups <= 1} {
    return [list $nodes]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set nodes [lsort -integer -index $axis $nodes]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double($count) * $first_groups / $groups)}]
  concat [bisect [lrange $nodes 0 [expr {$cut - 1}]] $size $reach] [bisect [lrange $nodes $cut end] $size $reach]
}

# A macro row blocks north-south routing, so a leaf net whose loads lie on both sides of one has to
# run round it through a channel mouth. Leaves are therefore clustered within zones, a zone being
# the loads that have the same macros below them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box xMax] [$box yMax] [$box yMin]]
  }
}

proc split_by_zone {nodes} {
  set zones {}
  foreach node $nodes {
    lassign $node x y
    set below {}
    foreach macro $::macro_boxes {
      lassign $macro name west east top
      if {$x >= $west && $x <= $east && $y >= $top} {
        lappend below $name
      }
    }
    dict lappend zones [lsort $below] $node
  }
  return $zones
}

# The loads of a net behind the buffers and inverters that synthesis and timing-driven placement
# put on it, which are removed, each load with the parity of the inverters that it was behind.
proc collect_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set inner [[output_iterm $inst] getNet]
      lappend loads {*}[collect_loads $inner [expr {$kind eq "inv" ? !$parity : $parity}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

proc build_tree {root_net iterms name leaf_cell upper_cell} {
  global block db tree_fanout
  set nodes {}
  foreach iterm $iterms {
    $iterm connect $root_net
    lappend nodes [list {*}[iterm_xy $iterm] $iterm]
  }
  set sinks [llength $nodes]
  set level 0
  set buffers 0
  while {[llength $nodes] > $tree_fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $leaf_cell : $upper_cell}]]
    set next {}
    set index 0
    set groups {}
    if {$level == 1} {
      foreach zone [dict values [split_by_zone $nodes]] {
        lappend groups {*}[bisect $zone $tree_fanout]
      }
    } else {
      set groups [bisect $nodes $tree_fanout]
    }
    foreach group $groups {
      set cell_name ${name}_tree_${level}_$index
      set inst [odb::dbInst_create $block $master $cell_name]
      set net [odb::dbNet_create $block ${name}_tree_net_${level}_$index]
      [output_iterm $inst] connect $net
      set x 0
      set y 0
      foreach node $group {
        lassign $node node_x node_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $node_x
        incr y $node_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend ::tree_cells $inst
      set input [$inst findITerm A]
      $input connect $root_net
      lappend next [list $x $y $input]
      incr index
      incr buffers
    }
    set nodes $next
  }
  puts [format "buffer tree %s: %d sinks, %d levels, %d buffers, root drives %d" \
    $name $sinks $level $buffers [llength $nodes]]
}

# Loads that were behind an odd number of inverters get a tree of their own behind one inverter
# at the root's driver.
proc build_buffer_tree {root_net name leaf_cell upper_cell} {
  global block db
  set even {}
  set odd {}
  foreach load [collect_loads $root_net 0] {
    lassign $load iterm parity
    $iterm disconnect
    if {$parity} {
      lappend odd $iterm
    } else {
      lappend even $iterm
    }
  }
  build_tree $root_net $even $name $leaf_cell $upper_cell
  if {[llength $odd]} {
    set master [$db findMaster sg13g2_inv_4]
    set inverter [odb::dbInst_create $block $master ${name}_inverted]
    set net [odb::dbNet_create $block ${name}_inverted_net]
    [$inverter findITerm A] connect $root_net
    [output_iterm $inverter] connect $net
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $inverter setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    $inverter setPlacementStatus PLACED
    lappend ::tree_cells $inverter
    build_tree $net $odd ${name}_inverted $leaf_cell $upper_cell
  }
}

# Reset trees. Every sink is at the same depth: a level whose branches are longer than reset_wire
# um gets the same number of repeaters on each of its branches. Each buffer is sized so that its
# load adds no more than about 0.03 ns to its delay at the slow corner, so that stages with and
# without a long wire take nearly the same time; sized for slew alone, a buf_4 with 300 um of wire
# took 0.27 ns against 0.13 ns without, and the core reset spread over 0.7 ns. No buffer drives
# more than reset_load pF (0.16 ns of slew on buf_16), and no wire is longer than reset_wire, which
# adds some 0.03 ns at the estimate's 2.1 ohm and 0.17 fF a micron.
set reset_buffers {sg13g2_buf_4 0.025 sg13g2_buf_8 0.05 sg13g2_buf_16 0.1}
set reset_load 0.36
set reset_wire 400.0
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
set pin_capacitances {}

proc pin_capacitance {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_capacitances $name]} {
    dict set ::pin_capacitances $name [get_property [lindex [get_lib_pins */$name] 0] capacitance]
  }
  dict get $::pin_capacitances $name
}

# Steiner length from the half perimeter, by the usual factor for the number of pins, and the way
# round the macros to each load that lies beyond them; the driver comes first.
proc wire_length {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {$perimeter * (1.0 + 0.06 * max(0, [llength $points] - 3)) / $::dbu}]
  set driver [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set direct [expr {(abs([lindex $point 0] - [lindex $driver 0]) + abs([lindex $point 1] - [lindex $driver 1])) / double($::dbu)}]
    set length [expr {$length + [distance $driver $point] - $direct}]
  }
  return $length
}

# Routes run round the macros, which block north-south wires: a path goes along its start's row to
# an x where nothing stands between the two rows, and along the end's row from there.
proc route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set step [expr {round(5.0 * $::dbu)}]
  set best {}
  foreach x [list $x0 $x1 {*}[concat {*}[lmap macro $::macro_boxes {
    list [expr {[lindex $macro 1] - $step}] [expr {[lindex $macro 2] + $step}]
  }]]] {
    set clear 1
    foreach macro $::macro_boxes {
      lassign $macro name west east top bottom
      if {$x > $west && $x < $east && $bottom < $high && $top > $low} {
        set clear 0
        break
      }
    }
    set length [expr {abs($x0 - $x) + abs($x - $x1) + $high - $low}]
    if {$clear && ($best eq "" || $length < [lindex $best 0])} {
      set best [list $length $x]
    }
  }
  if {$best eq ""} {
    return [list [expr {abs($x1 - $x0) + $high - $low}] $x1]
  }
  return $best
}

proc distance {from to} {
  expr {[lindex [route $from $to] 0] / double($::dbu)}
}

# the point at the share along the route, out of any macro
proc along {from to share} {
  lassign $from x0 y0
  lassign $to x1 y1
  lassign [route $from $to] length x
  set run [expr {$share * $length}]
  if {$run <= abs($x - $x0)} {
    set point [list [expr {round($x0 + ($x > $x0 ? $run : -$run))}] $y0]
  } elseif {$run <= abs($x - $x0) + abs($y1 - $y0)} {
    set rest [expr {$run - abs($x - $x0)}]
    set point [list $x [expr {round($y0 + ($y1 > $y0 ? $rest : -$rest))}]]
  } else {
    set rest [expr {$run - abs($x - $x0) - abs($y1 - $y0)}]
    set point [list [expr {round($x + ($x1 > $x ? $rest : -$rest))}] $y1]
  }
  outside_macros $point
}

proc outside_macros {point} {
  lassign $point x y
  foreach macro $::macro_boxes {
    lassign $macro name west east top bottom
    if {$x > $west && $x < $east && $y > $bottom && $y < $top} {
      set step [expr {round(5.0 * $::dbu)}]
      set moves [list [list [expr {$west - $step}] $y] [list [expr {$east + $step}] $y] \
        [list $x [expr {$bottom - $step}]] [list $x [expr {$top + $step}]]]
      set point [lindex [lsort -integer -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] $move
      }]] 0 1]
    }
  }
  return $point
}

# The place for a cluster's buffer: its centroid or one of its nodes, whichever reaches the farthest
# node by the shortest route; returns {x y reach}, the reach in um.
proc cluster_centre {nodes} {
  set count [llength $nodes]
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 0]
    incr y [lindex $node 1]
  }
  set best {}
  foreach place [list [outside_macros [list [expr {$x / $count}] [expr {$y / $count}]]] {*}[lmap node $nodes {lrange $node 0 1}]] {
    set reach 0.0
    foreach node $nodes {
      set reach [expr {max($reach, [distance $place [lrange $node 0 1]])}]
    }
    if {$best eq "" || $reach < [lindex $best 2]} {
      set best [list {*}$place $reach]
    }
  }
  return $best
}

# Topology: leaves clustered within zones, then the buffers until a single one is left. A node is
# {x y level children}; a sink is {x y 0 iterm}. The reach of a cluster is half the longest wire at
# the leaves and doubles at each level above, so that a far group of sinks joins the tree high up,
# where a few branches take the long wire, rather than through a long branch at the leaves.
proc reset_topology {iterms} {
  global tree_fanout reset_wire dbu
  set nodes [lmap iterm $iterms {list {*}[iterm_xy $iterm] 0 $iterm}]
  set level 0
  while {$level == 0 || [llength $nodes] > 1} {
    incr level
    set reach [expr {$reset_wire * pow(2, $level - 2)}]
    set groups {}
    if {$level == 1} {
      foreach zone [dict values [split_by_zone $nodes]] {
        lappend groups {*}[bisect $zone $tree_fanout $reach]
      }
    } else {
      set groups [bisect $nodes $tree_fanout $reach]
    }
    set nodes [lmap group $groups {
      list {*}[lrange [cluster_centre $group] 0 1] $level $group
    }]
  }
  return [lindex $nodes 0]
}

proc reset_nodes {node} {
  if {[lindex $node 2] == 0} {
    return {}
  }
  set nodes [list $node]
  foreach child [lindex $node 3] {
    lappend nodes {*}[reset_nodes $child]
  }
  return $nodes
}

# Repeaters on each branch into a level: the fewest that keep every wire of the level within
# reset_wire and the load of every parent within reset_load.
proc level_repeaters {parents} {
  global reset_buffers reset_load reset_wire wire_capacitance
  set input [get_property [lindex [get_lib_pins */[lindex $reset_buffers end-1]/A] 0] capacitance]
  for {set count 0} {$count < 20} {incr count} {
    set fits 1
    foreach parent $parents {
      set from [lrange $parent 0 1]
      set points [list $from]
      foreach child [lindex $parent 3] {
        set to [lrange $child 0 1]
        if {[distance $from $to] / ($count + 1) > $reset_wire} {
          set fits 0
        }
        lappend points [along $from $to [expr {1.0 / ($count + 1)}]]
      }
      set load [expr {[wire_length $points] * $wire_capacitance + $input * ([llength $points] - 1)}]
      if {$load > $reset_load} {
        set fits 0
      }
    }
    if {$fits} {
      return $count
    }
  }
  error "branches too long for 20 repeaters"
}

proc reset_buffer {name input_net xy} {
  global block db
  set master [$db findMaster [lindex $::reset_buffers 0]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [output_iterm $inst] connect $net
  [$inst findITerm A] connect $input_net
  $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::reset_cells $inst
  lappend ::reset_nets $net
  return $net
}

# a branch from a driver's place to a node, through its level's repeaters
proc reset_branch {name from node input_net repeaters} {
  set level [lindex $node 2]
  set count [lindex $repeaters $level]
  set to [lrange $node 0 1]
  for {set index 1} {$index <= $count} {incr index} {
    set input_net [reset_buffer "${name}_repeater_${level}_[incr ::reset_index]" $input_net \
      [along $from $to [expr {double($index) / ($count + 1)}]]]
  }
  set net [reset_buffer "${name}_tree_${level}_[incr ::reset_index]" $input_net $to]
  foreach child [lindex $node 3] {
    if {[lindex $child 2] == 0} {
      [lindex $child 3] connect $net
    } else {
      reset_branch $name $to $child $net $repeaters
    }
  }
}

# each buffer sized for its load, from the sinks up
proc size_reset_buffers {cells} {
  global db reset_buffers reset_load wire_capacitance
  foreach inst [lreverse $cells] {
    set box [$inst getBBox]
    set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set load 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend points [iterm_xy $iterm]
      set load [expr {$load + [pin_capacitance $iterm]}]
    }
    set load [expr {$load + [wire_length $points] * $wire_capacitance}]
    set size [lindex $reset_buffers end-1]
    foreach {cell limit} $reset_buffers {
      if {$load <= $limit} {
        set size $cell
        break
      }
    }
    if {$load > $reset_load} {
      puts [format "reset tree: %s drives %.3f pF, over %.2f" [$inst getName] $load $reset_load]
    }
    set master [$db findMaster $size]
    if {[[$inst getMaster] getName] ne $size} {
      lassign [lindex $points 0] x y
      $inst swapMaster $master
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
  }
}

# The root buffer stands at the bypass mux, and a trunk runs from it to the top of the tree.
proc build_reset_tree {root_net name} {
  global block
  set iterms {}
  foreach load [collect_loads $root_net 0] {
    lassign $load iterm parity
    if {$parity} {
      error "$name: [[$iterm getInst] getName] is behind an odd number of inverters"
    }
    $iterm disconnect
    lappend iterms $iterm
  }
  set top [reset_topology $iterms]
  set nodes [reset_nodes $top]

  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
    }
  }
  set root_xy [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set repeaters {}
  for {set level 1} {$level <= [lindex $top 2]} {incr level} {
    set parents [lsearch -all -inline -index 2 -integer $nodes [expr {$level + 1}]]
    if {$level == [lindex $top 2]} {
      set parents [list [list {*}$root_xy 0 [list $top]]]
    }
    lappend repeaters [level_repeaters $parents]
  }
  set repeaters [list 0 {*}$repeaters]

  set ::reset_cells {}
  set ::reset_nets [list $root_net]
  set ::reset_index 0
  set net [reset_buffer ${name}_tree_root $root_net $root_xy]
  reset_branch $name $root_xy $top $net $repeaters
  size_reset_buffers $::reset_cells

  set_dont_touch [get_cells [lmap inst $::reset_cells {$inst getName}]]
  set_dont_touch [get_nets [lmap net $::reset_nets {$net getName}]]
  set sizes {}
  foreach inst $::reset_cells {
    dict incr sizes [string map {sg13g2_ {}} [[$inst getMaster] getName]]
  }
  set depth [expr {1 + [lindex $top 2]}]
  foreach count $repeaters {
    incr depth $count
  }
  puts [format "reset tree %s: %d sinks, %d levels, repeaters by level %s, depth %d, %d buffers (%s)" $name \
    [llength $iterms] [lindex $top 2] [lrange $repeaters 1 end] $depth [llength $::reset_cells] $sizes]
}

# each reset leaves its synchronizer through the test-mode bypass mux
foreach sync {u_core_reset_sync u_ring_reset_sync} {
  set flop [$block findInst "$::env(INSTANCE_PREFIX)$sync.stage_2\$_DFF_PN0_"]
  if {$flop eq "NULL"} {
    error "no second stage of $sync"
  }
  # timing-driven placement may have put buffers between the flop and the mux
  set mux {}
  set nets [list [[output_iterm $flop] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_mux2* $master]} {
        lappend mux [$iterm getInst]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  if {[llength $mux] != 1} {
    error "$sync: [llength $mux] bypass muxes found, one expected"
  }
  build_reset_tree [[output_iterm $mux] getNet] [string map {u_ {} _sync {}} $sync]
}

set port_buffer [lmap iterm [[[$block findBTerm scan_en] getNet] getITerms] { $iterm getInst }]
if {[llength $port_buffer] != 1} {
  error "scan_en drives [llength $port_buffer] cells, its port buffer alone expected"
}
build_buffer_tree [[output_iterm [lindex $port_buffer 0]] getNet] scan_en sg13g2_buf_4 sg13g2_buf_8

foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
