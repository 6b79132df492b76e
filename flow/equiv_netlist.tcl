# the placed netlist without the scan outputs, which the RTL ties low
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(FLOW_DIR)/place/place.odb
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST)
