source flow/read_libraries.tcl
read_verilog $::env(FLOW_DIR)/synth/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(FLOW_DIR)/floorplan

source flow/scan_swap.tcl

# outline from the utilization target, counted after the scan swap and less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout $::env(KEEPOUT_SIZE)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $target + $keepout * $keepout}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
puts [format "utilization target gives a core of %.2f x %.2f um" $core_width $core_height]

# the outline frozen with the RTL, which the tap positions follow
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set x0 $::env(CORE_MARGIN_X)
set y0 $::env(CORE_MARGIN_Y)
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $::env(CORE_MARGIN_X)}]
set die_height [expr {$y1 + $::env(CORE_MARGIN_Y)}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}]
set outline [open $stage_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
puts $outline [format "die_um %.2f %.2f" $die_width $die_height]
puts $outline [format "utilization_pct %.2f" $utilization]
close $outline
puts [format "core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height $utilization]

# tracks on the cells' grid, 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macro_place.tcl

# keep-out for the monitor: no cells, no rows and no Metal1 to Metal4
set keepout_x [expr {$x0 + $keepout}]
set keepout_y [expr {$y0 + $keepout}]
create_blockage -region [list $x0 $y0 $keepout_x $keepout_y]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  create_obstruction -region [list 0 0 $keepout_x $keepout_y] -layer $layer
}

# rows are cut back to the site grid on both sides of a box that takes no cells
proc cut_rows_around {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom || [$row_box xMin] >= $right || [$row_box xMax] <= $left} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($left - $row_left) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$row_left + int(ceil(double($right - $row_left) / $step)) * $step}]
    set right_sites [expr {($row_right - $right_start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
    }
  }
}
cut_rows_around [list $x0 $y0 $keepout_x $keepout_y]

# the gap between the accumulator columns is left to routing
set column_gap_box [list [expr {$west_column + $acc_width}] $south_row $east_column $east_block_top]
create_blockage -region $column_gap_box
cut_rows_around $column_gap_box

# and so is the channel between the east column and the core's edge
set edge_channel_box [list [expr {$east_column + $acc_width}] $south_row $x1 $east_block_top]
create_blockage -region $edge_channel_box
cut_rows_around $edge_channel_box

# Rows stop 10 um short of a macro's sides. Where a rail ran up to the edge, its via stack to a
# TopMetal1 strap just outside met the vias of the macro's own Metal5 straps, which reach out to
# that strap, and their cuts overlapped.
cut_rows -halo_width_x 10

source flow/pins.tcl
source flow/pdn.tcl

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
