source flow/read_libraries.tcl
read_db $::env(SPARE_BASE_ODB)
source flow/routing_layers.tcl
set stage_dir $::env(FLOW_DIR)/spare
set block [ord::get_db_block]

# cells and places before, to show that the change moved, added and removed nothing
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental -allow_congestion

# pin moves of the generated patch
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc spare_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "spare: net $name exists already"
  }
  touch [odb::dbNet_create $::block $name]
}

proc spare_move {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare: $inst_name has no pin $pin"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "spare: no net $net_name"
  }
  # spares and their tie nets are marked do-not-touch against repair, which also bars this move
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend marks $old [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

source $stage_dir/spare_patch.tcl

# the spares keep their do-not-touch mark; nets that lost every pin go
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# only nets whose pins changed lose their wires
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getSigType] in {POWER GROUND}} {
    error "spare: the patch touched the supply net [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "spare: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $stage_dir/spare_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# every cell, fill included, as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "spare: new instance $name"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "spare: $name changed its cell or place"
    incr changed
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  puts "spare: instance $name was removed"
  incr changed
}
if {$changed} {
  error "spare: $changed cells added, removed, resized or moved"
}
puts "spare: no cell added, removed, resized or moved"

set file [open $stage_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $stage_dir/spare.odb
write_def $stage_dir/spare.def
write_verilog $stage_dir/spare.v
check_antennas -report_file $stage_dir/antenna.txt
