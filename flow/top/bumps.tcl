# Supply bumps in columns, each column holding both rails, which alternate every 25 um along it and
# between neighbouring columns. The sign-off's drop analysis feeds each lane's current into its M6
# pins at the lane's centre column, so a column stands over the centre of each lane, and the others
# keep the same spacing across the die. Each bump is a 16 um pad over its column's four M9 straps
# (2 um wide, the layer's widest, 1.2 um apart, where the rule deck asks 1 um for metal of that
# width): two of
# each rail, interleaved, so that both rails have metal within 2 um of the column's centre.
set bump_pad 16.0
set bump_margin 20.0
set bump_row_pitch 25.0
set bump_column_target 46.0
set bump_strap_width 2.0
set bump_straps [dict create VDD {-4.8 1.6} VSS {-1.6 4.8}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# LANE COLUMNS
# The centre x of the west and the east lanes.
set lane_columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tlsrx_lane" } {
    set box [$inst getBBox]
    lappend lane_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set lane_columns [lsort -real -unique $lane_columns]
if { [llength $lane_columns] != 2 } {
  error "expected the lanes in two columns, found centres at $lane_columns"
}
lassign $lane_columns lane_west lane_east
set lane_span [expr {$lane_east - $lane_west}]

# BUMP COLUMNS
# Whole steps between the lane columns, continued outwards while a pad stays inside the margin.
set bump_column_pitch [expr {$lane_span / round($lane_span / $bump_column_target)}]
set first_column [expr {$lane_west - floor(($lane_west - $die_lx - $bump_margin) / $bump_column_pitch) * $bump_column_pitch}]
set bump_columns {}
for { set x $first_column } { $x <= $die_ux - $bump_margin + 0.001 } { set x [expr {$x + $bump_column_pitch}] } {
  lappend bump_columns $x
}

# Rows about the die's centre. Each entry of bumps is net, x and y in microns.
set centre_y [expr {($die_ly + $die_uy) / 2.0}]
set first_row [expr {$centre_y - $bump_row_pitch / 2.0 - floor(($centre_y - $bump_row_pitch / 2.0 - $die_ly - $bump_margin) / $bump_row_pitch) * $bump_row_pitch}]
set bumps {}
set column 0
foreach x $bump_columns {
  set row 0
  for { set y $first_row } { $y <= $die_uy - $bump_margin + 0.001 } { set y [expr {$y + $bump_row_pitch}] } {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net $x $y]
    incr row
  }
  incr column
}
