source [file join [file dirname [info script]] steiner.tcl]
source [file join [file dirname [info script]] .. common trunk_layers.tcl]

# TRUNK TRACKS AT THE FEET OF THE VERTICAL ARM
# Where the vertical arm meets the horizontal one, signal nets took 126 of the 203 M6 tracks
# across the arm (measures of trial T2). The clock trees' nets come down the arm on M7, and with
# the tree's double spacing the detailed router needs two free M6 tracks to move one of them to
# another M7 track, so there it dropped to M5 for a short jog instead (release 1.2's
# clknet_2_1_0_clock_registers, trial T9's clknet_14_18__f_clk_fabric). Global routing keeps half
# of M6 free over the arm's width, from 15 um inside the horizontal arm to 10 um up the vertical.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_boxes [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] == "tlsrx_lane" ? [$inst getBBox] : [continue] } }]
if { [llength $lane_boxes] != 4 } {
  utl::error FLW 980 "Found [llength $lane_boxes] lanes, not 4."
}
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set arm_left [tcl::mathfunc::max {*}[lmap box $lane_boxes { expr { [$box xMax] < $middle_x ? [$box xMax] : [continue] } }]]
set arm_right [tcl::mathfunc::min {*}[lmap box $lane_boxes { expr { [$box xMin] > $middle_x ? [$box xMin] : [continue] } }]]
set north_edge [tcl::mathfunc::min {*}[lmap box $lane_boxes { expr { [$box yMin] > $middle_y ? [$box yMin] : [continue] } }]]
set south_edge [tcl::mathfunc::max {*}[lmap box $lane_boxes { expr { [$box yMax] < $middle_y ? [$box yMax] : [continue] } }]]
set left [expr {($arm_left - 5 * $dbu) / double($dbu)}]
set right [expr {($arm_right + 5 * $dbu) / double($dbu)}]
foreach {bottom top} [list [expr {$north_edge - 15 * $dbu}] [expr {$north_edge + 10 * $dbu}] \
    [expr {$south_edge - 10 * $dbu}] [expr {$south_edge + 15 * $dbu}]] {
  set_global_routing_region_adjustment [list $left [expr {$bottom / double($dbu)}] $right [expr {$top / double($dbu)}]] \
    -layer M6 -adjustment 0.5
}
utl::info FLW 981 [format "Half of M6 kept free at the feet of the vertical arm, x %.1f to %.1f um." $left $right]

# TRUNK TRACKS ALONG THE H-TREE
# The same holds along the hand-built trunk: a net running on M6 moves between M6 tracks through two
# free M7 tracks, and one on M7 through two free M6 tracks. Where vertical signals crowded M7 over
# the H-tree's west run, the router took clock_west_1 down to M4 and M5 for 0.18 um (top-12).
# Global routing keeps half of the crossing layer free within 2 um of every trunk run, the register
# taps aside, whose nets spread over their regions.
set band [expr {2 * $dbu}]
set runs 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(CLOCK_TRUNK_BUFFER) || ![string match clock_*_buf [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { [string match clock_registers* [$net getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  if { min($high_x - $low_x, $high_y - $low_y) > 10 * $dbu } {
    utl::error FLW 983 "Trunk net [$net getName] is no straight run."
  }
  if { $high_x - $low_x > $high_y - $low_y } {
    set middle [expr {($low_y + $high_y) / 2}]
    set box [list $low_x [expr {$middle - $band}] $high_x [expr {$middle + $band}]]
    set layer M7
  } else {
    set middle [expr {($low_x + $high_x) / 2}]
    set box [list [expr {$middle - $band}] $low_y [expr {$middle + $band}] $high_y]
    set layer M6
  }
  set_global_routing_region_adjustment [lmap value $box { expr {$value / double($dbu)} }] -layer $layer -adjustment 0.5
  incr runs
}
utl::info FLW 982 "Half of the crossing layer kept free along $runs trunk runs."
