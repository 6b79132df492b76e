# the ports and clocks of quenda_corr, whose scan test names no instance
source [file join [file dirname [info script]] .. shift.sdc]
