read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(MUTANT_ODB)
set block [ord::get_db_block]
set out $::env(MUTANT_DIR)

# The clock gate's enable is moved onto the net of the nearest tie-high cell, so that the gate opens
# in every cycle and no cell is added to the routed design.
if {$::env(MUTANT_GATE) ne ""} {
  set gate [$block findInst $::env(MUTANT_GATE)]
  if {$gate eq "NULL"} {
    error "mutant_netlist: no instance $::env(MUTANT_GATE)"
  }
  set enable [$gate findITerm $::env(MUTANT_PIN)]
  lassign [$gate getLocation] gate_x gate_y
  set tie ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MUTANT_TIE_CELL)} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$tie eq "" || $distance < $best} {
      set tie $net
      set tie_inst $inst
      set best $distance
    }
  }
  if {$tie eq ""} {
    error "mutant_netlist: no $::env(MUTANT_TIE_CELL) with an output net"
  }
  set old [$enable getNet]
  $enable disconnect
  $enable connect $tie
  puts "mutant_netlist: $::env(MUTANT_GATE)/$::env(MUTANT_PIN) moved from [$old getName] to [$tie getName]\
    of [$tie_inst getName], [format %.1f [expr {$best / 1000.0}]] um away"
} else {
  puts "mutant_netlist: design as built"
}

write_db $out/design.odb
write_verilog $out/design.v
