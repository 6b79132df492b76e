# usage: gatesyn tools/synth.tcl OUT_DIR THREADS TOP RTL_FILES.., with the flow's settings in the environment
lassign $argv out_dir threads top
set rtl_files [lrange $argv 3 end]
set_thread_count $threads

# slow corner, cells first because the first library sets the units
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# the flow's list: scan flops are swapped in after the floorplan, delay cells are left to hold
# repair, and clock gates come only from the clock_gate wrapper, whose cell stays usable
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design

# the functional constraints of the level, which may source those of quenda_corr
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] \
  -read_dir [file normalize [file dirname $::env(SDC_FILE)]] $::env(SDC_FILE)

# keep the instantiated clock cells, gates and mux, also where an enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

# a level may ask for more effort than the default
set effort_option {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort_option [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort_option -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v

# counts for the run record: all cells, and logic without buffers and ties
set counts [dict create total 0 buffers 0 ties 0 registers 0 macros 0]
foreach cell [get_cells *] {
  dict incr counts total
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[string match sg13g2_tie* $master]} { dict incr counts ties }
  if {[string match sg13g2_*df* $master]} { dict incr counts registers }
  if {[string match RM_IHPSG13_* $master]} { dict incr counts macros }
}
set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set file [open $out_dir/synth_counts.txt w]
dict for {name value} $counts { puts $file "$name $value" }
puts $file "logic $logic"
close $file
