set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# LANES
# Sorted by name, the lanes go north-west, north-east, south-west and south-east. Each lane is
# turned so that its pin edge faces the horizontal arm and the east end of its master, where the
# pin windows are packed, faces the vertical arm.
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tlsrx_lane" } {
    lappend lanes $inst
  }
}
set lanes [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $lanes]
if { [llength $lanes] != 4 } {
  utl::error FLW 930 "Expected four lanes, found [llength $lanes]."
}
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]

# The east lanes start on a multiple of 0.432 um, the least common step of the
# placement sites and the M5 tracks, so that their pins stay on the top's tracks.
set edge_channel 10.8
set east_x [expr {ceil(($edge_channel + $lane_width + 10.0) / 0.432 - 1e-6) * 0.432}]
set north_y [expr {$die_uy - $edge_channel - $lane_height}]
foreach lane $lanes x [list $edge_channel $east_x $edge_channel $east_x] \
  y [list $north_y $north_y $edge_channel $edge_channel] orient {R0 MY MX R180} {
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient -exact
  $lane setPlacementStatus FIRM
}
utl::info FLW 931 "Vertical arm [format %.2f [expr {$east_x - $edge_channel - $lane_width}]] um,\
  horizontal arm [format %.2f [expr {$north_y - $edge_channel - $lane_height}]] um."

# CONTEXT SRAMS
# Both stand at the west end of the arm, mirrored so that their pins face the tracker.
# The gap to the die edge holds the ingress registers.
proc top_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 932 "No macro matches $pattern."
}
set context [top_macro *u_ctx_ram*]
set record [top_macro *u_recnum_ram*]
set arm_middle [expr {($north_y + $edge_channel + $lane_height) / 2.0}]
set sram_x 40.0
set context_height [microns [[$context getMaster] getHeight]]
set record_height [microns [[$record getMaster] getHeight]]
set stack_bottom [expr {$arm_middle - ($context_height + 1.0 + $record_height) / 2.0}]
place_macro -macro_name [$record getName] -location [list $sram_x $stack_bottom] -orientation MY
place_macro -macro_name [$context getName] \
  -location [list $sram_x [expr {$stack_bottom + $record_height + 1.0}]] -orientation MY
$record setPlacementStatus FIRM
$context setPlacementStatus FIRM

# FEET OF THE VERTICAL ARM
# Where the vertical arm meets the horizontal one, the north edge's nets come down between the
# lanes' corners, beside the lanes' innermost pins. Buffers that an ECO placed there left the
# router 234 violations in a 40 um square, so the placer keeps cells out of a box 30 um wide
# and 20 um deep at each foot. The box is soft, because taps and row ends stand in it.
set foot_margin 20.0
set foot_left [expr {$edge_channel + $lane_width - 10.0}]
set foot_right [expr {$east_x + 10.0}]
foreach {foot_bottom foot_top} [list [expr {$north_y - $foot_margin}] $north_y \
    [expr {$edge_channel + $lane_height}] [expr {$edge_channel + $lane_height + $foot_margin}]] {
  set foot [odb::dbBlockage_create $block [expr {round($foot_left * $dbu)}] [expr {round($foot_bottom * $dbu)}] \
    [expr {round($foot_right * $dbu)}] [expr {round($foot_top * $dbu)}]]
  $foot setSoft
}

source [file join [file dirname [info script]] registers.tcl]
