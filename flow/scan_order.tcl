# Scan chains stitched again on the clock tree. A hop from Q to the next SCD is short of hold
# margin only where the capture clock comes later than the launch clock, so each chain visits its
# flops leaf by leaf on a short path through the placement, and steps onto a flop whose clock
# arrival in shift at the fast corner is at most SCAN_LEAF_SKEW later. The chains keep the equal
# strips of placement, from west to east, and their ends near the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set skew $::env(SCAN_LEAF_SKEW)

# Path costs are in um of wire. A hop onto a later clock costs a fixed price and more for each ps
# beyond the skew, a hop between leaves a little, and the hops from the scan input pin and to the
# output gate count four times, to keep the ends near the pins.
set late_price 200.0
set late_price_per_ps 10.0
set leaf_change_price 15.0
set end_weight 4.0
set window 40

estimate_parasitics -placement

proc is_scan_flop {inst} {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the one signal input of a buffer or inverter, or nothing for any other cell
proc repeater_input {inst} {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# scan flops and their clock leaves
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}
set leaf_flops [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  dict lappend leaf_flops [$clock_net getName] $inst
  set flop_place($inst) [location $inst]
  set scan_in_place($inst) [pin_place [$inst findITerm SCD]]
  set scan_out_place($inst) [pin_place [$inst findITerm Q]]
}

# clock arrival of each flop, and the mean of its leaf
set leaves {}
dict for {leaf members} $leaf_flops {
  set x 0.0
  set sum 0.0
  foreach inst $members {
    set pin [get_pins [$inst getName]/CLK]
    set arrival [clock_pin_arrival $pin shift_fast clk]
    if {$arrival eq ""} {
      error "no clk arrival at [get_full_name $pin] in shift_fast"
    }
    set flop_arrival($inst) $arrival
    set sum [expr {$sum + $arrival}]
    set leaf_of($inst) $leaf
    set x [expr {$x + [lindex $flop_place($inst) 0]}]
  }
  set leaf_arrival($leaf) [expr {$sum / [llength $members]}]
  lappend leaves [list $leaf [expr {$x / [llength $members]}]]
}

# The chains as placement stitched them, traced back from each scan input through buffers to a
# flop or a port, for their inputs and for the figures before and after.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      return $source
    }
    set input [repeater_input $source]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hop_figures {pairs} {
  set wire 0.0
  set shared 0
  set late 0
  foreach pair $pairs {
    lassign $pair from to
    set wire [expr {$wire + [distance $::scan_out_place($from) $::scan_in_place($to)]}]
    if {$::leaf_of($from) eq $::leaf_of($to)} {
      incr shared
    }
    if {$::flop_arrival($to) - $::flop_arrival($from) > $::skew} {
      incr late
    }
  }
  format "%d hops, %.0f um, %d within a leaf, %d with a capture clock over %.3f ns later" \
    [llength $pairs] $wire $shared $late $::skew
}

set old_hops {}
foreach inst $flops {
  set source [scan_source $inst]
  if {$source ne ""} {
    lappend old_hops [list $source $inst]
  }
}
puts "scan_order: placement's chains, [hop_figures $old_hops]"

set chain_input {}
set gate_input {}
set input_place {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  lappend input_place [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
  set net [$port getNet]
  while 1 {
    set next ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[lsearch -exact [lmap iterm $sinks {[$iterm getMTerm] getName}] SCD] >= 0} {
      break
    }
    if {[llength $sinks] == 1} {
      set buffer [[lindex $sinks 0] getInst]
      if {[repeater_input $buffer] ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set next [[$buffer findITerm X] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "scan_in\[$chain\] reaches no scan input through buffers"
    }
    set net $next
  }
  lappend chain_input $net
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "no scan_out_gate_$chain"
  }
  lappend gate_input [$gate findITerm A]
}

# strips of equal count from west to east, leaf by leaf, with a leaf on a boundary split
set ordered {}
foreach item [lsort -real -index 1 $leaves] {
  set leaf [lindex $item 0]
  set members [lmap inst [dict get $leaf_flops $leaf] {list $inst [lindex $flop_place($inst) 0]}]
  foreach member [lsort -real -index 1 $members] {
    lappend ordered [lindex $member 0]
  }
}

# Pieces of one chain are ordered by 2-opt and segment moves on a path between fixed ends, the
# scan input pin and the scan output gate. The cost of a hop is its length, and the late price
# where it steps onto a later leaf. Reversal turns every hop inside a segment, so the late prices
# of both directions are summed along the path.
proc hop_cost {from to} {
  set cost [distance $::piece_place($from) $::piece_place($to)]
  if {$from in {start end} || $to in {start end}} {
    return [expr {$::end_weight * $cost}]
  }
  set later [expr {$::piece_arrival($to) - $::piece_arrival($from) - $::skew}]
  if {$later > 0} {
    set cost [expr {$cost + $::late_price + 1000.0 * $::late_price_per_ps * $later}]
  }
  return $cost
}

proc late_sums {path} {
  set forward {0.0}
  set backward {0.0}
  set ahead 0.0
  set behind 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [distance $::piece_place($from) $::piece_place($to)]
    set ahead [expr {$ahead + $::cost($from,$to) - $length}]
    set behind [expr {$behind + $::cost($to,$from) - $length}]
    lappend forward $ahead
    lappend backward $behind
  }
  list $forward $backward
}

proc path_cost {path} {
  set total 0.0
  foreach from [concat start $path] to [concat $path end] {
    set total [expr {$total + $::cost($from,$to)}]
  }
  return $total
}

proc improve_2opt {path} {
  set size [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    lassign [late_sums $path] forward backward
    for {set first 0} {$first < $size - 1} {incr first} {
      set before [expr {$first == 0 ? "start" : [lindex $path [expr {$first - 1}]]}]
      set head [lindex $path $first]
      for {set last [expr {$first + 1}]} {$last < $size} {incr last} {
        set tail [lindex $path $last]
        set after [expr {$last == $size - 1 ? "end" : [lindex $path [expr {$last + 1}]]}]
        set delta [expr {$::cost($before,$tail) + $::cost($head,$after) - $::cost($before,$head) - $::cost($tail,$after) \
          + [lindex $backward $last] - [lindex $backward $first] - [lindex $forward $last] + [lindex $forward $first]}]
        if {$delta < -1e-6} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] \
            [lrange $path [expr {$last + 1}] end]]
          set improved 1
          lassign [late_sums $path] forward backward
          set head [lindex $path $first]
        }
      }
    }
  }
  return $path
}

proc improve_moves {path} {
  set improved 0
  foreach span {1 2 3} {
    set size [llength $path]
    for {set first 0} {$first + $span <= $size} {incr first} {
      set last [expr {$first + $span - 1}]
      set segment [lrange $path $first $last]
      set rest [concat [lrange $path 0 [expr {$first - 1}]] [lrange $path [expr {$last + 1}] end]]
      set head [lindex $segment 0]
      set tail [lindex $segment end]
      set before [expr {$first == 0 ? "start" : [lindex $path [expr {$first - 1}]]}]
      set after [expr {$last == $size - 1 ? "end" : [lindex $path [expr {$last + 1}]]}]
      set inside 0.0
      set reversed 0.0
      foreach from [lrange $segment 0 end-1] to [lrange $segment 1 end] {
        set inside [expr {$inside + $::cost($from,$to)}]
        set reversed [expr {$reversed + $::cost($to,$from)}]
      }
      set saved [expr {$::cost($before,$head) + $::cost($tail,$after) - $::cost($before,$after)}]
      set best 0.0
      set best_at -1
      set best_flip 0
      set ends [concat start $rest end]
      for {set at 0} {$at <= [llength $rest]} {incr at} {
        if {$at == $first} {
          continue
        }
        set left [lindex $ends $at]
        set right [lindex $ends [expr {$at + 1}]]
        set added [expr {$::cost($left,$head) + $::cost($tail,$right) - $::cost($left,$right) - $saved}]
        if {$added < $best - 1e-6} {
          set best $added
          set best_at $at
          set best_flip 0
        }
        set added [expr {$::cost($left,$tail) + $::cost($head,$right) - $::cost($left,$right) + $reversed - $inside - $saved}]
        if {$added < $best - 1e-6} {
          set best $added
          set best_at $at
          set best_flip 1
        }
      }
      if {$best_at >= 0} {
        if {$best_flip} {
          set segment [lreverse $segment]
        }
        set path [linsert $rest $best_at {*}$segment]
        set improved 1
      }
    }
  }
  list $path $improved
}

# flops of one piece from the entry point, nearest first, to the one whose Q is nearest the exit
proc piece_order {members entry exit} {
  if {[llength $members] < 2} {
    return $members
  }
  set last [lindex $members 0]
  foreach inst $members {
    if {[distance $::scan_out_place($inst) $exit] < [distance $::scan_out_place($last) $exit]} {
      set last $inst
    }
  }
  set left [lsearch -all -inline -not -exact $members $last]
  set order {}
  set here $entry
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance $::scan_in_place($inst) $here] < [distance $::scan_in_place($next) $here]} {
        set next $inst
      }
    }
    lappend order $next
    set here $::scan_out_place($next)
    set left [lsearch -all -inline -not -exact $left $next]
  }
  lappend order $last
}

# The flop order is then refined by the same moves within a window of the path, since a hop runs
# from the Q pin at one side of a flop to the SCD pin at the other, so its length depends on the
# direction. A hop between leaves costs a little more than one within a leaf.
proc flop_cost {from to} {
  if {[info exists ::flop_costs($from,$to)]} {
    return $::flop_costs($from,$to)
  }
  set cost [distance $::scan_out_place($from) $::scan_in_place($to)]
  if {$from eq "start" || $to eq "end"} {
    return [set ::flop_costs($from,$to) [expr {$::end_weight * $cost}]]
  }
  if {$::leaf_of($from) ne $::leaf_of($to)} {
    set cost [expr {$cost + $::leaf_change_price}]
  }
  set later [expr {$::flop_arrival($to) - $::flop_arrival($from) - $::skew}]
  if {$later > 0} {
    set cost [expr {$cost + $::late_price + 1000.0 * $::late_price_per_ps * $later}]
  }
  set ::flop_costs($from,$to) $cost
}

proc refine_flops {path window} {
  set size [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    set ends [concat start $path end]
    lassign [flop_sums $path] forward backward
    for {set first 0} {$first < $size - 1} {incr first} {
      set before [lindex $ends $first]
      set stop [expr {min($size - 1, $first + $window)}]
      for {set last [expr {$first + 1}]} {$last <= $stop} {incr last} {
        set head [lindex $path $first]
        set tail [lindex $path $last]
        set after [lindex $ends [expr {$last + 2}]]
        set delta [expr {[flop_cost $before $tail] + [flop_cost $head $after] - [flop_cost $before $head] \
          - [flop_cost $tail $after] + [lindex $backward $last] - [lindex $backward $first] \
          - [lindex $forward $last] + [lindex $forward $first]}]
        if {$delta < -1e-6} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] \
            [lrange $path [expr {$last + 1}] end]]
          set ends [concat start $path end]
          lassign [flop_sums $path] forward backward
          set improved 1
        }
      }
    }

    # single flops moved within the window
    for {set index 0} {$index < $size} {incr index} {
      set flop [lindex $path $index]
      set before [lindex $ends $index]
      set after [lindex $ends [expr {$index + 2}]]
      set saved [expr {[flop_cost $before $flop] + [flop_cost $flop $after] - [flop_cost $before $after]}]
      set rest [lreplace $ends [expr {$index + 1}] [expr {$index + 1}]]
      set best 0.0
      set best_at -1
      set low [expr {max(0, $index - $window)}]
      set high [expr {min([llength $rest] - 2, $index + $window)}]
      for {set at $low} {$at <= $high} {incr at} {
        if {$at == $index} {
          continue
        }
        set left [lindex $rest $at]
        set right [lindex $rest [expr {$at + 1}]]
        set added [expr {[flop_cost $left $flop] + [flop_cost $flop $right] - [flop_cost $left $right] - $saved}]
        if {$added < $best - 1e-6} {
          set best $added
          set best_at $at
        }
      }
      if {$best_at >= 0} {
        set path [linsert [lreplace $path $index $index] $best_at $flop]
        set ends [concat start $path end]
        set improved 1
      }
    }
  }
  return $path
}

proc flop_sums {path} {
  set forward {0.0}
  set backward {0.0}
  set ahead 0.0
  set behind 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set ahead [expr {$ahead + [flop_cost $from $to]}]
    set behind [expr {$behind + [flop_cost $to $from]}]
    lappend forward $ahead
    lappend backward $behind
  }
  list $forward $backward
}

set chain_order {}
set band 20.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $ordered $first $last]

  # pieces: the flops of the strip on one leaf
  array unset piece_place
  array unset piece_arrival
  array unset cost
  set pieces [dict create]
  foreach inst $strip {
    dict lappend pieces $leaf_of($inst) $inst
  }
  dict for {leaf members} $pieces {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign $flop_place($inst) flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set piece_place($leaf) [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set piece_arrival($leaf) $leaf_arrival($leaf)
  }
  set piece_place(start) [lindex $input_place $chain]
  set piece_place(end) [pin_place [lindex $gate_input $chain]]
  set names [concat start end [dict keys $pieces]]
  foreach from $names {
    foreach to $names {
      set cost($from,$to) [hop_cost $from $to]
    }
  }

  # north through the west half of the strip and back south through the east half, in bands
  set keyed [lmap leaf [dict keys $pieces] {concat $leaf $piece_place($leaf)}]
  set keyed [lsort -real -index 1 $keyed]
  set middle [expr {[llength $keyed] / 2}]
  set path {}
  foreach half [list [lrange $keyed 0 [expr {$middle - 1}]] [lrange $keyed $middle end]] upward {1 0} {
    set banded [lmap item $half {
      lassign $item leaf x y
      set row [expr {int($y / $band)}]
      list $leaf $row [expr {$row % 2 ? -$x : $x}]
    }]
    set banded [lsort -integer -index 1 [lsort -real -index 2 $banded]]
    if {!$upward} {
      set banded [lreverse $banded]
    }
    lappend path {*}[lmap item $banded {lindex $item 0}]
  }
  set initial [path_cost $path]

  set moved 1
  while {$moved} {
    set path [improve_2opt $path]
    lassign [improve_moves $path] path moved
  }
  puts [format "scan_order: chain %d, %d flops on %d leaves, path cost %.0f from %.0f" $chain [llength $strip] \
    [llength $path] [path_cost $path] $initial]

  set order {}
  set entry $piece_place(start)
  foreach leaf $path next [concat [lrange $path 1 end] end] {
    set pieced [piece_order [dict get $pieces $leaf] $entry $piece_place($next)]
    lappend order {*}$pieced
    set entry $scan_out_place([lindex $pieced end])
  }

  set scan_out_place(start) $piece_place(start)
  set scan_in_place(end) $piece_place(end)
  array unset flop_costs
  set order [refine_flops $order $window]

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
  lappend chain_order $order
}

set new_hops {}
foreach order $chain_order {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lappend new_hops [list $from $to]
  }
}
puts "scan_order: chains by leaf, [hop_figures $new_hops]"

# ends of each chain from its scan input pin and its output gate, before and after
set old_ends {}
set new_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [lindex $input_place $chain]
  set gate [lindex $gate_input $chain]
  set old_first ""
  foreach iterm [[lindex $chain_input $chain] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      set old_first [$iterm getInst]
    }
  }
  set old_last [[net_driver [$gate getNet]] getInst]
  while {![is_scan_flop $old_last] && [repeater_input $old_last] ne ""} {
    set old_last [[net_driver [[repeater_input $old_last] getNet]] getInst]
  }
  set order [lindex $chain_order $chain]
  lappend old_ends [format "%.0f/%.0f" [distance $start $scan_in_place($old_first)] \
    [distance $scan_out_place($old_last) [pin_place $gate]]]
  lappend new_ends [format "%.0f/%.0f" [distance $start $scan_in_place([lindex $order 0])] \
    [distance $scan_out_place([lindex $order end]) [pin_place $gate]]]
}
puts "scan_order: um from the scan input pin to the first flop and from the last flop to the output gate"
puts "scan_order:   placement's chains $old_ends"
puts "scan_order:   chains by leaf     $new_ends"

# Stitching. A scan input is joined to the Q net itself, not to a buffer behind it, unless the Q
# net is at the fanout limit. Placement's repair may have put buffers between a Q and the scan
# input that it fed, and those left without loads go with their nets.
set old_nets {}
foreach order $chain_order {
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
}
foreach iterm $gate_input {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_nets [$net getName]
    $iterm disconnect
  }
}

proc scan_net {inst chain toward} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain_${chain}_[$inst getId]"]
    $output connect $net
  }
  if {[net_loads $net] < $::env(TREE_FANOUT)} {
    return $net
  }
  set best ""
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set buffered [[$buffer findITerm X] getNet]
    if {$buffered eq "NULL" || [net_loads $buffered] >= $::env(TREE_FANOUT)} {
      continue
    }
    set length [distance [location $buffer] $toward]
    if {$best eq "" || $length < $best_length} {
      set best $buffered
      set best_length $length
    }
  }
  if {$best ne ""} {
    return $best
  }

  # A Q at the fanout limit with no buffer that has room hands its nearest load to a new buffer
  # beside it, which then takes the scan input as well.
  set block [ord::get_db_block]
  set moved ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set length [distance [location [$iterm getInst]] [location $inst]]
    if {$moved eq "" || $length < $moved_length} {
      set moved $iterm
      set moved_length $length
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_split_[$inst getId]"]
  set buffered [odb::dbNet_create $block "scan_split_[$inst getId]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $moved disconnect
  $moved connect $buffered
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr ::scan_split_buffers
  return $buffered
}
set scan_split_buffers 0

set report [open $::env(FLOW_DIR)/cts/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_order $chain]
  set net [lindex $chain_input $chain]
  set toward [concat [lmap inst [lrange $order 1 end] {set scan_in_place($inst)}] \
    [list [pin_place [lindex $gate_input $chain]]]]
  foreach inst $order place $toward {
    [$inst findITerm SCD] connect $net
    set net [scan_net $inst $chain $place]
  }
  [lindex $gate_input $chain] connect $net
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
puts "scan_order: $scan_split_buffers buffers split a load off a Q at the fanout limit"

set removed_cells 0
set removed_nets 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [net_loads $net] == 0 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    set input ""
    if {$driver ne ""} {
      set input [repeater_input [$driver getInst]]
      if {$input eq ""} {
        $driver disconnect
      } else {
        set input [$input getNet]
        odb::dbInst_destroy [$driver getInst]
        incr removed_cells
      }
    }
    odb::dbNet_destroy $net
    incr removed_nets
    set net [expr {$input eq "" ? "NULL" : $input}]
  }
}
puts "scan_order: $removed_cells buffers and $removed_nets nets without loads removed"

# A long hop can take a Q net that also drives a macro input over its slew limit (A_ADDR of a
# sample SRAM at 1.44 ns against 0.6), and no later step of the flow repairs slew as such. Such a
# hop gets a buffer beside its Q.
estimate_parasitics -placement
with_output_to_variable violations {report_check_types -max_slew -max_capacitance -violators}
set scan_inputs [dict create]
foreach order $chain_order {
  foreach inst [lrange $order 1 end] {
    dict set scan_inputs [$inst findITerm SCD] 1
  }
}
set hop_buffers 0
foreach line [split $violations \n] {
  if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getNet]
  set driver [net_driver $net]
  foreach iterm [$net getITerms] {
    if {$driver ne "" && [dict exists $scan_inputs $iterm]} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [[$iterm getInst] getName]/SCD] \
        -location [pin_place $driver] -buffer_name scan_hop -net_name scan_hop
      incr hop_buffers
    }
  }
}
puts "scan_order: hops buffered for slew or load: $hop_buffers"
