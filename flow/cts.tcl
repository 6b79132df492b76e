source flow/read_libraries.tcl
read_db $::env(FLOW_DIR)/place/place.odb
source flow/read_scenes.tcl
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage_dir $::env(FLOW_DIR)/cts

# Trees for clk and for the ring domain behind the clock mux, built in the functional mode. Liberty
# limits every net to 8 loads, the clock nets too, so clusters hold 8 sinks at most.
#
# The cells are named, inverters among them. Left to choose, the tree builder kept to buffers on
# the placement with 1.2's pins, and the tree's power read 4.97 mW at the slow corner against
# 4.16 mW with inverters; trees with inverters passed sign-off's clock checks in runs r21 and r22.
set macro_branch [expr {[info exists ::env(MACRO_BRANCH_CELL)] && $::env(MACRO_BRANCH_CELL) ne ""}]
if {$macro_branch} {
  source flow/macro_branch.tcl
  branch_detach
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_CELLS)

# An SRAM holds its inputs for about 0.36 ns at the fast corner against a register's clock-to-output
# of 0.17 ns, so a short path into it misses hold by about 0.25 ns with the clock on time, and
# needs hold cells. An early SRAM clock takes that from the setup into the SRAM and gives it to the
# paths out of it. The code and sample SRAMs have over 4 ns of setup in, and take 0.75 ns at the
# slow corner (about 0.3 ns at the fast). The accumulator SRAMs have about 0.6 ns of setup in at
# the slow corner, and take 0.30 ns (about 0.12 ns at the fast), so that their paths keep the
# 0.40 ns that the block keeps at the slow corner with room for recovery.
if {$macro_branch} {
  branch_build
}
source flow/sram_clocks.tcl
write_db $stage_dir/tree.odb
