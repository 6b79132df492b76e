source flow/read_libraries.tcl
read_db $::env(CLASSES_ODB)
set ::clock_tree_built $::env(CLASSES_TREE_BUILT)
source $::env(SETRC_FILE)

# every failing endpoint at the slow corner, its worst path's startpoint and slack, in each mode
set out [open $::env(CLASSES_PATHS) w]
puts $out "mode\tslack\tstartpoint\tendpoint"
foreach mode $::env(CLASSES_MODES) {
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    puts $out [format "%s\t%.4f\t%s\t%s" $mode [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "timing_classes: $mode [llength $paths] failing endpoints"
}
close $out
