source [file join [file dirname [info script]] steiner.tcl]
source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
