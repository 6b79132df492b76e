source flow/read_libraries.tcl
read_db $::env(CLASSES_ODB)
set ::clock_tree_built $::env(CLASSES_TREE_BUILT)
source $::env(SETRC_FILE)

# every endpoint below CLASSES_SLACK_MAX at the slow corner, its worst path's startpoint and slack, in
# each mode; on a routed stage's extracted wires, else on wires estimated from placement
set out [open $::env(CLASSES_PATHS) w]
puts $out "mode\tslack\tstartpoint\tendpoint"
foreach mode $::env(CLASSES_MODES) {
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
  if {$::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(CLASSES_SLACK_MAX)]
  foreach path $paths {
    puts $out [format "%s\t%.4f\t%s\t%s" $mode [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "timing_classes: $mode [llength $paths] endpoints below $::env(CLASSES_SLACK_MAX) ns"
  foreach port {adc_valid m_axis_tready} {
    set worst [find_timing_paths -path_delay max -from [get_ports $port]]
    if {[llength $worst]} {
      puts [format "timing_classes: %s worst slack from %s %.3f ns" $mode $port [get_property [lindex $worst 0] slack]]
    }
  }
}
close $out
