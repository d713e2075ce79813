# SPARES
# The H-tree's last links run from the arm's centre line to the lane clock pins, 3 um toward the
# die's centre, and the tree step keeps cells out from under them. Spares keep out of those
# columns from the start.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_pins {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "tlsrx_lane" } {
    lassign [$iterm getAvgXY] found x y
    lappend lane_pins [list $x $y [[$iterm getInst] getBBox]]
  }
}
set pin_ys [lmap pin $lane_pins { lindex $pin 1 }]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set die_centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set column_offset [expr {3 * $dbu}]
set column_margin [expr {round(1.5 * $dbu)}]
set ::spare_keepouts {}
foreach pin $lane_pins {
  lassign $pin pin_x pin_y lane_box
  set column_x [expr {$pin_x < $die_centre_x ? $pin_x + $column_offset : $pin_x - $column_offset}]
  set edge_y [expr {$pin_y > $centre_y ? [$lane_box yMin] : [$lane_box yMax]}]
  lappend ::spare_keepouts [list [expr {min($pin_x, $column_x) - $column_margin}] [expr {min($centre_y, $edge_y)}] \
    [expr {max($pin_x, $column_x) + $column_margin}] [expr {max($centre_y, $edge_y)}]]
}
# North of the horizontal arm, beside the north lanes and along the north edge where the host bus's
# ports stand, the spare flip-flops take clk_fabric, whose tree starts at that edge. Voted by
# distance alone, a cluster on the north edge took clk_core from registers across a lane, and the
# tree of the west register tap, balanced to its detour round the lane, came 200 ps late (trial S5).
set lane_bottoms [lmap pin $lane_pins { expr { [lindex $pin 1] > $centre_y ? [[lindex $pin 2] yMin] : [continue] } }]
set die [$block getDieArea]
set ::spare_clock_boxes [list [list [$die xMin] [tcl::mathfunc::min {*}$lane_bottoms] [$die xMax] [$die yMax] clk_fabric]]
# The ports count as logic: the output ports' repair buffers at the east edge stood 35.1 to
# 41.9 um from the nearest cluster after the ECO stage (release 1.5, top-20).
set ::spare_port_points 1
# The clock trees run along the arm's edges beside the lanes, on the way to the edge channels: the
# fabric tree's buffers stood 2 to 4 um below the north lanes' edge on top-22 and top-24. Where the
# arm holds no logic there, under the east end of the north-east lane, one of them stood 51.4 um
# and the next 36.7 um from the nearest cluster centre (top-24). Points every half radius along
# both edges, 1 um into the arm and across the whole die, count as logic.
set lane_tops [lmap pin $lane_pins { expr { [lindex $pin 1] < $centre_y ? [[lindex $pin 2] yMax] : [continue] } }]
set edge_step [expr {round(($::env(SPARE_RADIUS) - $::env(SPARE_RADIUS_MARGIN)) * $dbu / 2.0)}]
set ::spare_extra_points {}
foreach edge_y [list [expr {[tcl::mathfunc::min {*}$lane_bottoms] - $dbu}] [expr {[tcl::mathfunc::max {*}$lane_tops] + $dbu}]] {
  for { set x [expr {[$die xMin] + $edge_step / 2}] } { $x < [$die xMax] } { incr x $edge_step } {
    lappend ::spare_extra_points [list $x $edge_y]
  }
}
source [file join [file dirname [info script]] .. common spares.tcl]
