source [file join [file dirname [info script]] steiner.tcl]
source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

# The tree builder takes the register taps and the fabric clock.
set ::env(CTS_ARGS) [concat [list -clk_nets $::env(CTS_CLOCK_NETS)] $::env(CTS_ARGS)]
