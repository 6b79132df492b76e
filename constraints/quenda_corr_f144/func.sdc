# functional use: scan muxes and reset bypass off
set_case_analysis 0 [get_ports test_mode]
# no scan shift in functional use
set_case_analysis 0 [get_ports scan_en]
# the memory test's request (the synchronizer's output) is left free, so that the entry into the
# test and the release from it, with the core running, are timed at the core clock

source [file join [file dirname [info script]] mission.sdc]
