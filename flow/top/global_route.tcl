source [file join [file dirname [info script]] steiner.tcl]
source [file join [file dirname [info script]] .. common trunk_layers.tcl]
