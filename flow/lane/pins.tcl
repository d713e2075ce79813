set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_lx + $die_ux) / 2.0}]

# Every pin stands on the south edge, which faces the cross in the top.
set inputs [get_ports {lin_* cfg_* comb_rsp*}]
set outputs [get_ports {lout_* note_* comb_req*}]
if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
  utl::error FLW 902 "No lane input or output ports match the pin patterns."
}

# CLOCK PIN
set pin_layer M5
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
foreach port $clock_ports {
  place_pin -pin_name $port -layer $pin_layer -location [list $middle 0] \
    -force_to_die_boundary
}

# DATA PINS
# Inputs on the west half and outputs on the east half; a gap of 4 um keeps the clock alone.
set_io_pin_constraint -pin_names [lmap port $inputs {get_full_name $port}] \
  -region bottom:[expr {$die_lx + 1.0}]-[expr {$middle - 2.0}]
set_io_pin_constraint -pin_names [lmap port $outputs {get_full_name $port}] \
  -region bottom:[expr {$middle + 2.0}]-[expr {$die_ux - 1.0}]
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]

# The later pin step of the flow keeps fixed pins where they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
