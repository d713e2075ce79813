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

# TRUNK TRACKS AT CLOCK GATES
# A net of the tree that comes down to clock gates needs, like the trunk's runs, two free tracks of
# the other trunk layer to move between tracks of its own. Where the registers' signals crowded the
# trunk layers over neighbouring gates, the router went down to M4 and M5 for the move instead
# (trial T10c, 0.13 and 0.22 um on two such nets). Global routing keeps half of both trunk layers
# free within 2 um of each clock gate's clock pin on these nets.
set trunk_layer_names {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getName] == $::env(MIN_CLK_ROUTING_LAYER) } {
    set inside 1
  }
  if { $inside && [$layer getType] == "ROUTING" } {
    lappend trunk_layer_names [$layer getName]
  }
  if { [$layer getName] == $::env(MAX_ROUTING_LAYER) } {
    break
  }
}
set gate_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gate_band 2.0
set gate_pins 0
foreach name $trunk_nets {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if { ![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($gate_dbu)}]
    set y [expr {$y / double($gate_dbu)}]
    foreach layer $trunk_layer_names {
      set_global_routing_region_adjustment [list [expr {$x - $gate_band}] [expr {$y - $gate_band}] \
        [expr {$x + $gate_band}] [expr {$y + $gate_band}]] -layer $layer -adjustment 0.5
    }
    incr gate_pins
  }
}
utl::info FLW 989 "Half of [join $trunk_layer_names { and }] kept free around $gate_pins clock gate pins on trunk nets."
