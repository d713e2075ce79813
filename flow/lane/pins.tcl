set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_lx + $die_ux) / 2.0}]

# Every pin stands on the south edge, which faces the horizontal arm in the top. The east end
# of the edge faces the vertical arm in every orientation that the top uses, so the windows are
# packed toward it.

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

# DATA PIN WINDOWS
# One window per interface, from the east end westward, in the order of the top's bus lengths:
# the combine unit, dispatch and egress stand at the centre of the arm, the key staging beside
# the lane, and the tracker at the west end. Pins sit two M5 tracks apart, the pitch of release
# 1.2's lane, with 0.5 um spare per window. The clock keeps 2 um of edge free on each side, which
# a window that spans it skips. The last 12 um of the edge stay free: in the top they lie at the
# foot of the vertical arm, where the north edge's nets come down, and a trial with pins there
# overflowed the router.
set windows {
  lout     {lout_*}
  comb_req {comb_req_*}
  comb_rsp {comb_rsp_*}
  lin      {lin_*}
  cfg      {cfg_*}
  note     {note_*}
  test     {scan_* test_mode rst_*}
}
set pin_pitch 0.096
set spare 0.5
set clock_gap 2.0
set right [expr {$die_ux - 12.0}]
foreach {window patterns} $windows {
  set ports [lmap port [get_ports $patterns] { get_full_name $port }]
  if { [llength $ports] == 0 } {
    utl::error FLW 902 "No lane port matches the $window window."
  }
  set width [expr {[llength $ports] * $pin_pitch + $spare}]
  if { $right > $middle + $clock_gap && $right - $width < $middle + $clock_gap } {
    set width [expr {$width + 2.0 * $clock_gap}]
  }
  set left [expr {$right - $width}]
  set_io_pin_constraint -pin_names $ports -region bottom:$left-$right
  utl::info FLW 903 [format "Window %s: %d pins over %.2f-%.2f um." $window [llength $ports] $left $right]
  set right $left
}
if { $right < $die_lx + 1.0 } {
  utl::error FLW 904 "The pin windows run past the west end of the edge."
}
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude bottom:[expr {$middle - $clock_gap}]-[expr {$middle + $clock_gap}]

# The later pin step of the flow keeps fixed pins where they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
