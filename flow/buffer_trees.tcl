# Balanced buffer trees for the two resets and scan_en. Timing repair buffers a high-fanout net
# as a chain along the placement, which gave the core reset 21 levels, so each tree is built here
# from the placed sinks: clusters of at most TREE_FANOUT loads by recursive bisection, a buffer at
# each cluster's centre, and the same again on the buffers until the root drives few enough. The
# tree's cells are kept from timing repair, which removes buffers on nets that a mode holds
# constant; its nets stay free, so that long ones still get repeaters.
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

# split the nodes, {x y iterm} each, into groups of at most size loads, nearest together
proc bisect {nodes size} {
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set nodes [lsort -integer -index $axis $nodes]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double($count) * $first_groups / $groups)}]
  concat [bisect [lrange $nodes 0 [expr {$cut - 1}]] $size] [bisect [lrange $nodes $cut end] $size]
}

# A macro row blocks north-south routing, so a leaf net whose loads lie on both sides of one has to
# run round it through a channel mouth. Leaves are therefore clustered within zones, a zone being
# the loads that have the same macros below them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box xMax] [$box yMax]]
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

# each reset leaves its synchronizer through the test-mode bypass mux
foreach sync {u_core_reset_sync u_ring_reset_sync} {
  set flop [$block findInst "$sync.stage_2\$_DFF_PN0_"]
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
  build_buffer_tree [[output_iterm $mux] getNet] [string map {u_ {} _sync {}} $sync] sg13g2_buf_4 sg13g2_buf_8
}

set port_buffer [lmap iterm [[[$block findBTerm scan_en] getNet] getITerms] { $iterm getInst }]
if {[llength $port_buffer] != 1} {
  error "scan_en drives [llength $port_buffer] cells, its port buffer alone expected"
}
build_buffer_tree [[output_iterm [lindex $port_buffer 0]] getNet] scan_en sg13g2_buf_4 sg13g2_buf_8

foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
