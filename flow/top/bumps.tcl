# Supply bumps on a 50 um grid centred on the die, with VDD and VSS in alternate
# columns. Each bump is a 16 um pad above an M9 strap of its net.
set bump_pitch 50.0
set bump_pad 16.0
set bump_margin 25.0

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
    lappend bumps [list [expr {$column % 2 == 0 ? "VDD" : "VSS"}] \
      [expr {$bump_center_x + $column * $bump_pitch}] [expr {$bump_center_y + $row * $bump_pitch}]]
  }
}

# Leftmost column of the pattern carried on to the die edge, where the M9 straps start.
set bump_first_index [expr {int(floor($bump_center_x / $bump_pitch))}]
set bump_first_x [expr {$bump_center_x - $bump_first_index * $bump_pitch}]
set bump_first_net [expr {$bump_first_index % 2 == 0 ? "VDD" : "VSS"}]
