read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
read_spef $::env(POWER_PARASITICS)
set out $::env(POWER_DIR)

# workload activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set pins [get_pins -hierarchical *]
set missed 0
foreach pin $pins {
  if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
    incr missed
  }
}
puts "routed_power: [expr {[llength $pins] - $missed}] of [llength $pins] pins annotated"

# power by group and by instance
report_power -digits 6
report_power -digits 6 > $out/power.txt
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
