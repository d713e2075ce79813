source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# LANE CLOCK PINS
# The top's share of the insertion delay: the arrival of clk_core's rising edge at each lane's
# clock pin, read on the flat design at SS, where the constraints carry the aging derate. The
# lane's own budget is the top's limit less the latest of these and a margin.
set ::env(CHECK_LEVEL) top
set lanes [read_flat_design func SS]
if { [llength $lanes] != 4 } {
  error "the top holds [llength $lanes] lanes, not 4"
}
set latest 0.0
foreach lane $lanes {
  set pin [get_pins -quiet [exact $lane/clk_core]]
  if { [llength $pin] != 1 } {
    error "no clock pin $lane/clk_core"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    error "no arrival at $lane/clk_core"
  }
  puts [format "lane clock pin %-16s %7.1f ps" $lane/clk_core $arrival]
  set latest [expr {max($latest, $arrival)}]
}
puts [format "latest arrival %.1f ps" $latest]
