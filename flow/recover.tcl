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

# The repairs before routing sized and buffered on estimated wires. On the extracted wires, cells
# are made smaller and buffers taken out where the setup slack stays above the margin, and any hold
# that this costs is repaired again.
eco_begin
repair_timing -recover_power $::env(RECOVER_PERCENT) -setup_margin $::env(RECOVER_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -skip_cell_moves \
  {*}$::env(HOLD_REPAIR_ARGS)
eco_end $::env(ECO_DIR) recover
