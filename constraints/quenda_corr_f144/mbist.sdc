# memory test at speed: scan muxes and reset bypass off
set_case_analysis 0 [get_ports test_mode]
# no scan shift during the memory test
set_case_analysis 0 [get_ports scan_en]
# memory test running, set behind the synchronizer so that the path from mbist_en stays timed
set_case_analysis 1 [get_pins {u_corr.u_mbist_sync.stage_2*/Q}]

source [file join [file dirname [info script]] mission.sdc]
