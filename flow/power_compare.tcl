read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# OpenROAD cannot read the flow's database, so it takes the layout from the final DEF
if {[file extension $::env(POWER_LAYOUT)] eq ".def"} {
  read_def $::env(POWER_LAYOUT)
} else {
  read_db $::env(POWER_LAYOUT)
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
read_spef $::env(POWER_PARASITICS)
set out $::env(POWER_DIR)
set activity $::env(POWER_ACTIVITY)

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# activity: a dump of the workload, or a table of pin and port activities (per second)
if {[file extension $activity] eq ".vcd"} {
  read_vcd -scope $::env(POWER_SCOPE) $activity
  set table [open $out/activity.txt w]
  foreach port [get_ports *] {
    lassign [get_property $port activity] density duty origin
    if {$origin eq "vcd"} {
      puts $table [list port [plain_name $port] $density $duty]
    }
  }
  foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd"} {
      puts $table [list pin [plain_name $pin] $density $duty]
    }
  }
  close $table
} else {
  set stream [open $activity]
  while {[gets $stream line] >= 0} {
    lassign $line kind name density duty
    set given($kind,$name) [list $density $duty]
  }
  close $stream
  foreach port [get_ports *] {
    if {[info exists given(port,[plain_name $port])]} {
      lassign $given(port,[plain_name $port]) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[info exists given(pin,[plain_name $pin])]} {
      lassign $given(pin,[plain_name $pin]) density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
  }
}

set pins [get_pins -hierarchical *]
set missed 0
foreach pin $pins {
  if {[lindex [get_property $pin activity] 2] ni {vcd user clock}} {
    incr missed
  }
}
puts "power_compare: [expr {[llength $pins] - $missed}] of [llength $pins] pins annotated"

report_power -digits 6
report_power -digits 6 > $out/power.txt
