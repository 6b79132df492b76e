# Macros stand in facing pairs, the upper one R0 with its pins down and the lower one MX with its
# pins up, around a channel that holds that pair's logic. Over a macro only Metal5 is free, so a
# macro row is crossed from west to east only.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set channel $::env(MACRO_CHANNEL)

# accumulators, east block of two columns by two rows
# I halves in the west column and Q halves in the east one; channel 0 in the north row and channel 1
# in the south row. The two buffers of a pair take turns every interval and carry the same traffic,
# so buffer 0 is the upper macro of each pair, in the order of the fail map.
set acc_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set acc_width [expr {double([$acc_master getWidth]) / $dbu}]
set acc_height [expr {double([$acc_master getHeight]) / $dbu}]
set acc_pitch [expr {ceil(($acc_height + $channel) / $row_height) * $row_height}]
set column_gap $::env(COLUMN_GAP)
set row_gap 80.0
# the east column stands back from the core's edge, and the northwest pairs from the west edge, so
# that wires can pass the ends of the macro rows on their way north and south
set edge_channel $::env(EDGE_CHANNEL)
set east_edge_channel [expr {[info exists ::env(EAST_EDGE_CHANNEL)] ? $::env(EAST_EDGE_CHANNEL) : $edge_channel}]
set east_column [snap [expr {$x1 - $east_edge_channel - $acc_width}] $x0 $site_width]
set west_column [snap [expr {$east_column - $column_gap - $acc_width}] $x0 $site_width]
# a level may raise the whole block off the south edge, and the east column further
set accumulator_raise [expr {[info exists ::env(ACCUMULATOR_RAISE)] ? $::env(ACCUMULATOR_RAISE) : 0}]
set east_raise [expr {[info exists ::env(EAST_COLUMN_RAISE)] ? $::env(EAST_COLUMN_RAISE) : 0}]
set south_row [snap [expr {$y0 + $accumulator_raise}] $y0 $row_height]
set east_top 0
foreach {half column_x raise} [list i $west_column 0 q $east_column $east_raise] {
  set column_south [snap [expr {$south_row + $raise}] $y0 $row_height]
  set column_north [snap [expr {$column_south + $acc_pitch + $acc_height + $row_gap}] $y0 $row_height]
  foreach {channel_index row_y} [list 0 $column_north 1 $column_south] {
    place_macro -macro_name [find_macro "*u_acc_c${channel_index}_b1_${half}*"] \
      -location [list $column_x $row_y] -orientation MX
    place_macro -macro_name [find_macro "*u_acc_c${channel_index}_b0_${half}*"] \
      -location [list $column_x [expr {$row_y + $acc_pitch}]] -orientation R0
  }
  set east_top [expr {max($east_top, $column_north + $acc_pitch + $acc_height)}]
  # the row gap of the west column, where the drain stands
  if {$half eq "i"} {
    set drain_low [expr {$column_south + $acc_pitch + $acc_height}]
    set drain_high $column_north
  }
}
set east_block_top $east_top

# code and sample pairs, northwest
# The code pair takes the north edge, next to the ring writes and the funnel corridor; the sample
# pair sits below it, next to the lanes that its replay is broadcast to. The input register stands
# at the west end of the sample channel. A level may drop both pairs from the north edge and put
# the sample pair on top (SMALL_PAIR_ORDER), so that the sample channel still faces the input pins.
set small_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set small_height [expr {double([$small_master getHeight]) / $dbu}]
set small_pitch [expr {ceil(($small_height + $channel) / $row_height) * $row_height}]
set pair_gap [expr {3 * $row_height}]
set small_drop [expr {[info exists ::env(SMALL_MACRO_DROP)] ? $::env(SMALL_MACRO_DROP) : 0}]
set first_upper [snap [expr {$y1 - $small_drop - $small_height}] $y0 $row_height]
set first_lower [expr {$first_upper - $small_pitch}]
set second_upper [snap [expr {$first_lower - $pair_gap - $small_height}] $y0 $row_height]
set second_lower [expr {$second_upper - $small_pitch}]
set pairs_west [snap [expr {$x0 + $edge_channel}] $x0 $site_width]
set pair_order [expr {[info exists ::env(SMALL_PAIR_ORDER)] ? $::env(SMALL_PAIR_ORDER) : "code sample"}]
# a level may move the upper pair east along the north edge, past a tap
set upper_shift [expr {[info exists ::env(UPPER_PAIR_SHIFT)] ? $::env(UPPER_PAIR_SHIFT) : 0}]
foreach pair $pair_order upper [list $first_upper $second_upper] lower [list $first_lower $second_lower] \
  shift [list $upper_shift 0] {
  set pair_x [snap [expr {$pairs_west + $shift}] $x0 $site_width]
  place_macro -macro_name [find_macro "*u_${pair}_mem0*"] -location [list $pair_x $upper] -orientation R0
  place_macro -macro_name [find_macro "*u_${pair}_mem1*"] -location [list $pair_x $lower] -orientation MX
  set ${pair}_upper $upper
  set ${pair}_lower $lower
}
set northwest_bottom $second_lower

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
