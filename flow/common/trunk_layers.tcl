# CLOCK TRUNK LAYERS
# A clock net that reaches no register clock pin is above the last buffer level: it feeds
# buffers, inverters, clock gates or a hardened block. The router's own clock layer range
# leaves out nets into clock gates, whose clock pin it counts as a register's, so every such
# net gets the trunk layers here. Ways into the pins may still leave the range.
# The nets into the lanes' clock pins are left to the router's own choice. Given the range, it
# took the whole last link of 69 um into each pin on M5, the pin's layer, as a way into the pin
# (top-8 trial), where without it the link ran on M7 and dropped at the pin (top-7).
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
      set leaf 1
      break
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] > 0 && [get_property $pin is_register_clock] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    lappend trunk_nets [$net getName]
  }
}
set trunk_range $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_net_routing -layers $trunk_range [get_nets $trunk_nets]
utl::info FLW 960 "[llength $trunk_nets] clock trunk nets routed on $trunk_range."
