# Changes on a routed database. The cells that were there keep their places: only new and resized
# cells move in legalization, and only the nets whose pins changed are routed again.
source flow/keep_fill.tcl

proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_fill [take_out_fill]
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
  }
  global_route -start_incremental -allow_congestion
}

proc eco_end {stage_dir name} {
  set block [ord::get_db_block]
  set changed {}
  set kept {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $::eco_masters $inst_name] || [dict get $::eco_masters $inst_name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  set removed 0
  foreach inst_name [dict keys $::eco_masters] {
    if {[$block findInst $inst_name] eq "NULL"} {
      incr removed
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # nets of new and resized cells, and nets that gained or lost pins where cells were removed
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {![dict exists $::eco_pins $net_name] || [dict get $::eco_pins $net_name] != $pins} {
      dict set nets $net_name $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$name: [llength $changed] cells new or resized, $removed removed, [dict size $nets] nets routed again"
  global_route -end_incremental
  set displaced [put_back_fill $::eco_fill [string toupper $name]_FILL_]
  puts "$name: $displaced fill cells gave way"
  global_connect
  check_placement
  if {[dict size $nets]} {
    detailed_route -output_drc $stage_dir/${name}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
  check_antennas -report_file $stage_dir/antenna.txt
}
