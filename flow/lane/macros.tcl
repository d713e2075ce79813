set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# MACROS BY ROLE
proc lane_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower left corner on the site and row grid, rounded down toward the core.
proc place_lane_macro { inst x y orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin [$block getCoreArea]
  set x0 [expr {[$origin xMin] / double($dbu)}]
  set y0 [expr {[$origin yMin] / double($dbu)}]
  set step_x [expr {[$site getWidth] / double($dbu)}]
  set step_y [expr {[$site getHeight] / double($dbu)}]
  set x [expr {$x0 + floor(($x - $x0) / $step_x + 1e-6) * $step_x}]
  set y [expr {$y0 + floor(($y - $y0) / $step_y + 1e-6) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set key [lane_macro *u_key_ram*]
set hiv [lane_macro *u_hiv_ram*]
set hash [lane_macro *u_hash_ram*]
set head [lane_macro *u_head_ram*]
set tail [lane_macro *u_tail_ram*]
set offset [lane_macro *u_offset_ram*]

# WEST EDGE
# Key and H/IV macros stand by the round loop, mirrored so that their pins face east.
lassign [macro_size $key] key_w key_h
lassign [place_lane_macro $key $core_lx [expr {$core_uy - $key_h}] MY] key_x key_y
lassign [macro_size $hiv] hiv_w hiv_h
lassign [place_lane_macro $hiv $core_lx [expr {$key_y - 1.0 - $hiv_h}] MY] hiv_x hiv_y

# EAST EDGE
lassign [macro_size $hash] hash_w hash_h
lassign [place_lane_macro $hash [expr {$core_ux - $hash_w}] [expr {$core_uy - $hash_h}] R0] hash_x hash_y

# NORTH EDGE
# The tail macro faces the hash macro across one channel, and the head and offset
# macros face each other across a second one. Both channels open down to GHASH.
set hash_channel 20.0
set head_channel 16.0
lassign [macro_size $tail] tail_w tail_h
lassign [place_lane_macro $tail [expr {$hash_x - $hash_channel - $tail_w}] [expr {$core_uy - $tail_h}] MY] tail_x tail_y
lassign [macro_size $head] head_w head_h
lassign [place_lane_macro $head [expr {$tail_x - 1.0 - $head_w}] [expr {$core_uy - $head_h}] R0] head_x head_y
lassign [macro_size $offset] offset_w offset_h
lassign [place_lane_macro $offset [expr {$head_x - $head_channel - $offset_w}] [expr {$core_uy - $offset_h}] MY] offset_x offset_y

# CHANNEL BLOCKAGES
# Soft blockages keep the global placer out of the pin channels, so that their mouths
# stay free for routing. Hold buffers still land there during repair.
proc soft_blockage { x1 y1 x2 y2 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
soft_blockage [expr {$tail_x + $tail_w}] $hash_y $hash_x $core_uy
soft_blockage [expr {$offset_x + $offset_w}] $head_y $head_x $core_uy
