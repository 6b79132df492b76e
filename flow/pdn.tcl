add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps, which carry the current north and south from the
# taps. The rails reach TopMetal1 through via stacks four cuts wide, to leave Metal2 to Metal4 free.
# Each rail takes 20% of TopMetal1, which carries no signals, since the current of the whole block
# enters at five taps a rail.
set top_width 10.0
set top_pitch 50.0
set top_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps that spread the current sideways between the TopMetal1 straps, one of each net
# every 14 rows. Each lies midway between two rails and covers neither, since a strap over a rail
# meets that rail's via stack, and the two via arrays to TopMetal1 then overlap off each other's
# cut grid (shorts for the router's checker) wherever a macro edge shifts one of them. 2.6 um
# leaves 0.28 um to the rails' via pads on Metal5. They stand in a grid of their own because the
# rail check of a grid takes a strap layer parallel to the rails for a missing connection.
set strap_width 2.6
set strap_pitch [expr {14 * $row_height}]
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spread -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {1.5 * $row_height}] -spacing [expr {7 * $row_height - $strap_width}]
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# Macro grids: Metal5 straps across the macros' Metal4 supply pins.
# Over a macro, Metal5 is the only signal layer, and it carries the lane dumps and the drain of the
# I halves across the west column. Strap centres count from the pin edge, 4 um wide:
#   512x32, 219.77 um or 523 tracks: VDD! at 10 and 30 (its pins end at 47), VSS! at 70 and 150,
#     VDDARRAY! at 110 and 190. Six straps take some 60 tracks with their spacing, and about
#     460 stay free for signals.
#   64x64, 64.36 um or 153 tracks: VDD! at 6 (its pins end at 38.8), VSS! at 26, VDDARRAY! at 50.
#     Three straps take some 30 tracks, and about 120 stay free.
set macro_strap_width 4.0
set macro_straps {
  RM_IHPSG13_2P_512x32_c2_bm_bist 219.77 {VDD 10 VDD 30 VSS 70 VSS 150 VDD 110 VDD 190}
  RM_IHPSG13_1P_64x64_c2_bm_bist 64.36 {VDD 6 VSS 26 VDD 50}
}
foreach {cell height straps} $macro_straps {
  foreach orient {R0 MX} {
    set grid ${cell}_$orient
    define_pdn_grid -name $grid -macro -cells $cell -orient $orient \
      -voltage_domains CORE -halo {0 0 0 0}
    foreach {net offset} $straps {
      # MX turns the pin edge to the top
      if {$orient eq "MX"} {
        set offset [expr {$height - $offset}]
      }
      add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $height \
        -offset $offset -number_of_straps 1 -nets $net
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

pdngen -dont_add_pins

# tap pins of the level
source $::env(TAP_SCRIPT)
