read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $::env(SETRC_FILE)
estimate_parasitics -placement
set out $::env(POWER_DIR)

# workload activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# pins whose activity is neither the dump's nor their clock's
set pins [get_pins -hierarchical *]
set missed {}
foreach pin $pins {
  if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
    lappend missed [get_full_name $pin]
  }
}
puts "grid_power: [expr {[llength $pins] - [llength $missed]}] of [llength $pins] pins annotated"
set stream [open $out/unannotated.txt w]
puts $stream [join $missed \n]
close $stream

# power by group and by instance
report_power -digits 6
report_power -digits 6 > $out/power.txt
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# The database holds the resistances of setRC.tcl, which the estimates above need: Metal1 ten times
# and every cut a tenth of the technology LEF's. The grid is solved with the LEF's, as in sign-off.
set tech [ord::get_db_tech]
set layer ""
set stream [open $::env(TECH_LEF)]
foreach line [split [read $stream] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\M} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $stream

# sources at the middle of each tap bar, a square of the bar's height, as sign-off feeds them
set volts(VDD) $::env(SUPPLY_VOLTAGE)
set volts(VSS) 0
set stream [open $::env(FLOW_DIR)/floorplan/taps.txt]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line net edge x_min y_min x_max y_max
  lappend sources($net) [format "%.3f, %.3f, %.3f, %s" [expr {0.5 * ($x_min + $x_max)}] [expr {0.5 * ($y_min + $y_max)}] \
    [expr {min($x_max - $x_min, $y_max - $y_min)}] $volts($net)]
}
close $stream

# static drop and current of each rail
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $volts($net)
}
foreach net {VDD VSS} {
  set stream [open $out/$net.sources.txt w]
  puts $stream [join $sources($net) \n]
  close $stream
  analyze_power_grid -net $net -vsrc $out/$net.sources.txt -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv
}
