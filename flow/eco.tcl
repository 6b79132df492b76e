source flow/read_libraries.tcl
read_db $::env(ECO_INPUT)/$::env(ECO_INPUT_NAME).odb
set ::clock_tree_built 1
set ::parasitics_dir $::env(ECO_INPUT)
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use sg13g2_dlygate*
source flow/routing_layers.tcl
source flow/eco_route.tcl
source flow/clock_pin_slew.tcl

# Repair on the extracted wires. The new cells' wires are estimates until the next extraction, so
# slew and load keep 5% in hand, at the macros' clock pins too (flow/clock_pin_slew.tcl). Setup is
# repaired with a margin that only paths of new logic fall below, and hold to the margin that the
# block keeps for the integrator with the flow's agreement with sign-off.
eco_begin
repair_design -slew_margin 5 -cap_margin 5
repair_macro_clock_slew 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -skip_cell_moves \
  {*}$::env(HOLD_REPAIR_ARGS)
eco_end $::env(ECO_DIR) eco
