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
