# Parasitics of a routed DEF for each timing corner. The extraction rules are nominal only, so the
# slow corner takes their capacitance times CAPACITANCE_SLOW and the fast corner times
# CAPACITANCE_FAST, and resistance stays nominal, as in sign-off. A fresh session keeps the cut
# resistances of the technology LEF; the layout sessions' setRC.tcl lowers them for estimates.
source flow/read_libraries.tcl
read_def $::env(EXTRACT_DEF)
set stage_dir $::env(EXTRACT_DIR)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/nominal.spef

foreach corner {slow fast} {
  set scale $::env(CAPACITANCE_[string toupper $corner])
  set source [open $stage_dir/nominal.spef r]
  set target [open $stage_dir/$corner.spef w]
  set found 0
  while {[gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$found} {
    error "no capacitance unit of 1 pF in $stage_dir/nominal.spef"
  }
}
file delete $stage_dir/nominal.spef
