# every mode at the slow and the fast corner, from the clock tree on; the slow views are read already
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}

# The scenes stand before the constraints are read, since the port budgets count from the mean
# clock arrival at the registers, which is measured in the scenes while the file is read.
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
}
foreach mode $::env(TIMING_MODES) {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# A port budget counts from the register whose clock arrival is nearest the mean in the scenes
# that already have the clock. Shift clocks the ring's registers from clk too, so a mode read after
# it could take one of them, which mbist then clocks from ring_clk, and its inputs counted from an
# ideal clock (1.5 ns of hold misses on the routed design). Shift is therefore read last.
proc read_constraints {} {
  foreach mode [concat [lsearch -all -inline -not -exact $::env(TIMING_MODES) shift] shift] {
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
}

# Each scene reads its corner's extracted parasitics, and reading them again after an ECO replaces
# them. A routed stage reads them before the constraints, which measure the clock arrivals.
proc read_parasitics {spef_dir} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set spef $spef_dir/[lindex [split $name _] end].spef
    if {![file exists $spef]} {
      error "no parasitics $spef for scene $name"
    }
    read_spef -corner $name $spef
  }
}
if {[info exists ::parasitics_dir]} {
  read_parasitics $::parasitics_dir
}
read_constraints

# setup and hold of each scene, one line each: scene, setup WNS and TNS, hold WNS and TNS
proc write_slacks {file_name} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "%-11s setup %7.3f %9.3f  hold %7.3f %9.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  set out [open $file_name w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

proc write_reports {stage_dir name} {
  write_slacks $stage_dir/$name.slack.txt
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $stage_dir/$name.setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/$name.hold.txt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $stage_dir/$name.electrical.txt
}

# Clock arrival at the registers and macros on port paths, against the mean arrival at all
# registers of the clock, in the functional mode at both corners.
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc write_port_skew {file_name} {
  set lines {}
  foreach clock {clk ring_clk} {
    set pins {}
    foreach port [all_inputs -no_clocks] {
      foreach end [get_fanout -from $port -endpoints_only] {
        if {[get_property $end is_port]} {
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [get_property $end instance] -filter "is_register_clock == 1"] {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
    foreach port [all_outputs] {
      foreach start [get_fanin -to $port -startpoints_only] {
        if {![get_property $start is_port]} {
          dict set pins [get_full_name $start] $start
        }
      }
    }
    foreach scene {func_slow func_fast} {
      set mean [mean_clock_arrival $clock $scene]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {name pin} $pins {
        set arrival [clock_pin_arrival $pin $scene $clock]
        if {$arrival eq ""} {
          continue
        }
        incr count
        if {abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
          set worst_pin $name
        }
      }
      lappend lines [format "%-9s %-10s mean %6.3f  %4d port sinks, farthest %+6.3f at %s" $clock $scene $mean $count $worst $worst_pin]
    }
  }
  set out [open $file_name w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
