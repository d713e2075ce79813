# Supply bumps: VDD and VSS each on a 50 um square grid, the two grids offset by 25 um in x and y and
# placed symmetrically about the die's centre, so that bump columns alternate between the rails
# every 25 um. Each bump is a 16 um pad over its column's pair of M9 straps (2 um wide, the layer's
# widest, 5 um apart). With one bump of each rail per 5,000 um2, top-7's first grid read 4.06% of
# drop over the lanes, which draw about 1.7 W/mm2; here each rail has one per 2,500 um2.
set bump_pitch 50.0
set bump_pad 16.0
set bump_margin 20.0
set bump_strap_width 2.0
set bump_straps {-2.5 2.5}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set bump_center_x [expr {($die_lx + $die_ux) / 2.0}]
set bump_center_y [expr {($die_ly + $die_uy) / 2.0}]

# Each rail's grid origin, as an offset from the die's centre.
set bump_grids [dict create VDD [expr {-$bump_pitch / 4.0}] VSS [expr {$bump_pitch / 4.0}]]

# Each entry is net, x and y in microns.
set bumps {}
dict for {net offset} $bump_grids {
  set first_x [expr {$bump_center_x + $offset - floor(($bump_center_x + $offset - $die_lx - $bump_margin) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$bump_center_y + $offset - floor(($bump_center_y + $offset - $die_ly - $bump_margin) / $bump_pitch) * $bump_pitch}]
  dict set bump_first_x $net $first_x
  for { set x $first_x } { $x <= $die_ux - $bump_margin } { set x [expr {$x + $bump_pitch}] } {
    for { set y $first_y } { $y <= $die_uy - $bump_margin } { set y [expr {$y + $bump_pitch}] } {
      lappend bumps [list $net $x $y]
    }
  }
}
