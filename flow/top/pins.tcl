set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# The horizontal arm spans the die between the lane rows; the lane outline comes from
# its abstract.
set lane_master [[ord::get_db] findMaster tlsrx_lane]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set edge_channel 10.8
set arm_bottom [expr {$edge_channel + $lane_height + 2.0}]
set arm_top [expr {$die_uy - $edge_channel - $lane_height - 2.0}]

proc port_names { patterns } {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# CLOCK PINS
# The core clock enters over the vertical arm, where its trunk runs down to the cross.
set middle [expr {$die_ux / 2.0}]
place_pin -pin_name clk_core -layer M7 -location [list $middle $die_uy] -force_to_die_boundary

# INGRESS, EGRESS AND NORTH EDGE
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$arm_bottom-$arm_top
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$arm_bottom-$arm_top
set_io_pin_constraint -pin_names [port_names {h* rsync_* clk_fabric rst_* scan_* test_mode}] -region top:*
place_pins -hor_layers {M4 M6} -ver_layers M7 -exclude bottom:* \
  -exclude left:0-$arm_bottom -exclude left:$arm_top-$die_uy \
  -exclude right:0-$arm_bottom -exclude right:$arm_top-$die_uy \
  -exclude top:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]

# The later pin step of the flow keeps fixed pins where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
