# Setup and hold of every path from the memory test's request (the synchronizer's output flop) in
# functional use, at the slow and the fast corner, on a routed stage's extracted wires: the entry into
# the test and the release from it with the core running. A scene with no timed path from the flop,
# or a negative slack, fails.
source flow/read_libraries.tcl
read_db $::env(REQUEST_ODB)
set ::clock_tree_built 1
set ::parasitics_dir $::env(REQUEST_PARASITICS)
source flow/read_scenes.tcl

set pins [get_pins -quiet $::env(REQUEST_PINS)]
if {[llength $pins] == 0} {
  error "request_timing: no pin matches $::env(REQUEST_PINS)"
}
set out [open $::env(REQUEST_REPORT) w]
puts $out "# paths from [join [lmap pin $pins {get_full_name $pin}] { }] in func, slack in ns"
set failed 0
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  if {![string match func_* $scene_name]} {
    continue
  }
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from $pins -path_delay $delay -scenes $scene_name \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $out [format "%-10s %-5s no timed path" $scene_name $check]
      set failed 1
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts $out [format "%-10s %-5s worst %7.3f at %s, %d endpoints" $scene_name $check $slack \
      [get_full_name [get_property $worst endpoint]] [llength $paths]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
puts $out [expr {$failed ? "FAIL request timing" : "PASS request timing"}]
close $out
