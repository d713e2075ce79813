# Supply bumps on a 50 um grid centred on the die, with VDD and VSS alternating along both rows
# and columns. Each column has two VDD straps on M9 around a line 10 um west of its centre and
# two VSS straps around a line 10 um east of it, and each bump is a 16 um pad centred on the
# line of its net. The straps are 2 um wide, the layer's widest, at a pitch of 5 um.
set bump_pitch 50.0
set bump_pad 16.0
set bump_margin 25.0
set bump_strap_offset 10.0
set bump_strap_width 2.0
set bump_straps {-2.5 2.5}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bump_center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set bump_center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set bump_columns [expr {int(floor(($bump_center_x - [$die xMin] / double($dbu) - $bump_margin) / $bump_pitch))}]
set bump_rows [expr {int(floor(($bump_center_y - [$die yMin] / double($dbu) - $bump_margin) / $bump_pitch))}]

# Each entry is net, x and y in microns.
set bumps {}
for { set column -$bump_columns } { $column <= $bump_columns } { incr column } {
  for { set row -$bump_rows } { $row <= $bump_rows } { incr row } {
    set x [expr {$bump_center_x + $column * $bump_pitch}]
    if { ($column + $row) % 2 == 0 } {
      lappend bumps [list VDD [expr {$x - $bump_strap_offset}] [expr {$bump_center_y + $row * $bump_pitch}]]
    } else {
      lappend bumps [list VSS [expr {$x + $bump_strap_offset}] [expr {$bump_center_y + $row * $bump_pitch}]]
    }
  }
}

# Westmost column of the pattern carried on to the die edge, where the M9 straps start.
set bump_first_x [expr {$bump_center_x - floor($bump_center_x / $bump_pitch) * $bump_pitch}]
