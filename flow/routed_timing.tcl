source flow/read_libraries.tcl
set stage_dir $::env(TIMING_STAGE)
set name $::env(TIMING_NAME)
read_db $stage_dir/$name.odb
set ::clock_tree_built 1
set ::parasitics_dir $stage_dir
source flow/read_scenes.tcl

write_reports $stage_dir $name
write_port_skew $stage_dir/$name.port_skew.txt

source flow/tree_report.tcl
write_tree_report $stage_dir/$name.trees.txt

# paths through the spare cells that a metal-only change put to use, in every scene
if {[file exists $stage_dir/spares_used.txt]} {
  set out [open $stage_dir/$name.spare_paths.txt w]
  set spares [open $stage_dir/spares_used.txt r]
  while {[gets $spares line] >= 0} {
    if {[string match "#*" $line] || [string match "* scan chain *" $line]} {
      continue
    }
    set inst_name [lindex $line 0]
    set inst [[ord::get_db_block] findInst $inst_name]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "the spare $inst_name has no output net"
    }
    set pin [get_pins $inst_name/[[$output getMTerm] getName]]
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      foreach delay {max min} {
        with_output_to_variable text [list report_checks -through $pin -scene $scene_name -path_delay $delay -format end -digits 3]
        set slack "none"
        foreach report_line [split $text \n] {
          if {[regexp {(-?[0-9]+\.[0-9]+)\s+\(?(MET|VIOLATED)\)?\s*$} $report_line -> value]} {
            set slack $value
          }
        }
        puts $out [format "%-20s %-11s %s %s" $inst_name $scene_name [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
  close $spares
  close $out
}
