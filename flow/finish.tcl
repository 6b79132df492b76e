source flow/read_libraries.tcl
read_db $::env(FINISH_INPUT)
set stage_dir $::env(FLOW_DIR)/final
set name $::env(DESIGN_NAME)

check_placement
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
detailed_route -check_only -output_drc $stage_dir/drc.rpt
puts "finish: $antennas antenna violations"

# sign-off reads the DEF, since it can't read this database
write_db $stage_dir/$name.odb
write_def $stage_dir/$name.def
write_verilog $stage_dir/$name.v

if {$antennas > 0 || [file size $stage_dir/drc.rpt] > 0} {
  error "finish: $antennas antenna violations and router markers in $stage_dir/drc.rpt"
}
