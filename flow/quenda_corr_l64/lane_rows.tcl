# The lane array as a designed structure: each lane in a box of its own, the boxes in rows in
# shadow-chain order, and a spine between the west and east halves of the rows that the sample and
# window broadcast runs along. The chain runs from lane 63 at the south-east corner through the rows
# in turn, east to west and back, so that each lane passes its shadow word to a neighbour and lane 0
# stands at the north-east corner, next to the code window and the north accumulator channel.
#
# The synthesized netlist names only the registers of a lane, so each lane takes the logic in the
# input cone of its registers that no other lane's registers reach; shared logic, such as the
# broadcast's buffers, stays free.
set lane_columns 8
set spine_width $::env(LANE_SPINE_WIDTH)

# the lane area: west of the accumulator block, north of the keep-out, south of the sample pair and
# the code window's region
lassign [macro_box *u_sample_mem1*] west sample_bottom pairs_east top
lassign [macro_box *u_acc_c0_b0_i*] column_west bottom east top
set core [$block getCoreArea]
set area_west [expr {double([$core xMin]) / $dbu + $::env(LANE_MARGIN)}]
# the mouths of the accumulator channels and of the gap between the pairs, and the sample pair's
# east end, keep LANE_CLEARANCE free for the wires that leave them
set area_east [expr {$column_west - $::env(LANE_CLEARANCE)}]
set area_south [expr {double([$core yMin]) / $dbu + $::env(KEEPOUT_SIZE) + $::env(LANE_MARGIN)}]
set area_north [expr {$sample_bottom - 100.0 - $::env(LANE_CLEARANCE)}]

# registers of each lane
set lane_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {\.u_lane_array\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict set lane_of [$inst getName] $lane
  } elseif {[string match $::env(INSTANCE_PREFIX)u_core.u_code_window.* [$inst getName]]} {
    dict set lane_of [$inst getName] window
  }
}

# the lane count of the netlist, eight lanes a row
set lanes [expr {[tcl::mathfunc::max {*}[lsearch -all -inline -not [dict values $lane_of] window]] + 1}]
set lane_rows [expr {$lanes / $lane_columns}]

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# Input cones: a cell that one lane alone reaches joins that lane. The code window's registers stand
# in a region of their own (flow/place.tcl), and the logic that they alone reach joins them there, so
# that the funnel stays in its corridor.
set claims [dict create]
dict for {name lane} $lane_of {
  set front [list [$block findInst $name]]
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $seen $source_name] || [[$source getMaster] isBlock] || [is_register $source]} {
          continue
        }
        dict set seen $source_name 1
        dict set claims $source_name [lsort -unique [concat [expr {[dict exists $claims $source_name] ? [dict get $claims $source_name] : {}}] $lane]]
        lappend front $source
      }
    }
  }
}
dict for {name lanes_reached} $claims {
  if {[llength $lanes_reached] == 1} {
    dict set lane_of $name [lindex $lanes_reached 0]
  }
}

# area of each lane
set lane_area [dict create]
dict for {name lane} $lane_of {
  if {$lane eq "window"} {
    continue
  }
  set master [[$block findInst $name] getMaster]
  set area [expr {[dict exists $lane_area $lane] ? [dict get $lane_area $lane] : 0.0}]
  dict set lane_area $lane [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set largest 0.0
dict for {lane area} $lane_area {
  set largest [expr {max($largest, $area)}]
}

# Each box holds the largest lane at LANE_FILL, with the shape of the lane area's share, and the
# rows stand at the area's north-east corner, next to the code window and the accumulate loops.
set share_width [expr {($area_east - $area_west - $spine_width) / $lane_columns}]
set share_height [expr {($area_north - $area_south) / $lane_rows}]
set scale [expr {min(1.0, sqrt($largest / $::env(LANE_FILL) / $share_width / $share_height))}]
set box_width [expr {$scale * $share_width}]
set box_height [expr {$scale * $share_height}]
set area_west [expr {$area_east - $lane_columns * $box_width - $spine_width}]
set area_south [expr {$area_north - $lane_rows * $box_height}]

# a box for each lane, in chain order along the rows
for {set position 0} {$position < $lanes} {incr position} {
  set lane [expr {$lanes - 1 - $position}]
  set row [expr {$position / $lane_columns}]
  set step [expr {$position % $lane_columns}]
  set column [expr {$row % 2 == 0 ? $lane_columns - 1 - $step : $step}]
  set box_west [expr {$area_west + $column * $box_width + ($column >= $lane_columns / 2 ? $spine_width : 0.0)}]
  set box_south [expr {$area_south + $row * $box_height}]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $box_west $box_south [expr {$box_west + $box_width}] [expr {$box_south + $box_height}]] \
    {expr {round($value * $dbu)}}]
  set lane_region($lane) $region
}
set window_cells 0
dict for {name lane} $lane_of {
  set inst [$block findInst $name]
  if {$lane ne "window"} {
    $lane_region($lane) addInst $inst
  } elseif {![is_register $inst]} {
    [$block findRegion code_window] addInst $inst
    incr window_cells
  }
}

set shared 0
dict for {name lanes_reached} $claims {
  if {[llength $lanes_reached] > 1} {
    incr shared
  }
}
puts [format "lane_rows: %d window logic cells joined the code window's registers" $window_cells]
puts [format "lane_rows: %d cells in %d lane boxes of %.1f x %.1f um, spine %.1f um, largest lane %.0f um2 (%.0f%% of its box), %d cells shared" \
  [dict size $lane_of] $lanes $box_width $box_height $spine_width $largest [expr {100.0 * $largest / $box_width / $box_height}] $shared]
