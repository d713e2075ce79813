set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffers {}

# Fixed cells (taps, macros) and the trunk buffers placed so far, which a new one must miss.
set ::trunk_blocked {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    lappend ::trunk_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A site is free when a row holds the whole cell and nothing fixed overlaps it. Rows near the
# lanes stop short of them, so a place by a lane's pin need not lie on a row.
proc trunk_site_free { x y width height } {
  set in_row 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width } {
      set in_row 1
      break
    }
  }
  if { !$in_row } {
    return 0
  }
  foreach box $::trunk_blocked {
    lassign $box low_x low_y high_x high_y
    if { $x < $high_x && $x + $width > $low_x && $y < $high_y && $y + $height > $low_y } {
      return 0
    }
  }
  return 1
}

# Adds a trunk buffer at x y (database units) driven by a net, and returns its output net.
# The buffer is fixed on the nearest free site before the cells around it are legalized: left
# to the legalizer, one was pushed 15 um off the H-tree by the registers placed there.
proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set site_x [expr {round(($x - [$master getWidth] / 2.0 - [$core xMin]) / double([$site getWidth]))}]
  set row [expr {round(($y - [$core yMin]) / double([$site getHeight]))}]
  set found 0
  foreach row_offset {0 1 -1 2 -2 3 -3} {
    foreach site_offset {0 4 -4 8 -8 12 -12 16 -16 20 -20 24 -24} {
      set place_x [expr {[$core xMin] + ($site_x + $site_offset) * [$site getWidth]}]
      set place_y [expr {[$core yMin] + ($row + $row_offset) * [$site getHeight]}]
      if { [trunk_site_free $place_x $place_y [$master getWidth] [$master getHeight]] } {
        set found 1
        break
      }
    }
    if { $found } {
      break
    }
  }
  if { !$found } {
    set dbu [$block getDbUnitsPerMicron]
    utl::error FLW 956 "No free site for $name near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um."
  }
  lappend ::trunk_blocked [list $place_x $place_y [expr {$place_x + [$master getWidth]}] \
    [expr {$place_y + [$master getHeight]}]]
  set buffer [odb::dbInst_create $block $master "${name}_buf"]
  foreach candidate [$block getRows] {
    if { [[$candidate getBBox] yMin] == $place_y } {
      $buffer setOrient [$candidate getOrient]
    }
  }
  $buffer setLocation $place_x $place_y
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::trunk_buffers $buffer
  return $output
}

# Runs a straight wire from x0 y0 to x1 y1 in links of at most CLOCK_TRUNK_LINK um, each
# driven by a buffer at its start, the first one at x0 y0. Every branch of the tree thus
# has a driver of its own at its branch point. Returns the net of the last link.
proc trunk_run { name input x0 y0 x1 y1 } {
  set link [expr {$::env(CLOCK_TRUNK_LINK) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($link))))}]
  set net $input
  for { set step 0 } { $step < $count } { incr step } {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# LANES AND THE ARM
# Lane clock pins face the arm: those of the north lanes on its upper edge and those of
# the south lanes on its lower edge. The centre of the arm lies midway between them.
set clock_port [$block findBTerm clk_core]
set root [$clock_port getNet]
set lane_pins {}
foreach iterm [$root getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "tlsrx_lane" } {
    lassign [$iterm getAvgXY] found x y
    lappend lane_pins [list $iterm $x $y]
  }
}
if { [llength $lane_pins] != 4 } {
  utl::error FLW 950 "clk_core reaches [llength $lane_pins] lane clock pins, not 4."
}
set lane_ys [lsort -integer -unique [lmap pin $lane_pins { lindex $pin 2 }]]
set lane_xs [lsort -integer -unique [lmap pin $lane_pins { lindex $pin 1 }]]
set centre_y [expr {([lindex $lane_ys 0] + [lindex $lane_ys end]) / 2}]
set port_box [$clock_port getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# The loads other than the lanes move to the register taps, which the tree builder takes.
set loads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "tlsrx_lane" } {
    lappend loads $iterm
  }
}

# TRUNK
# From the pin straight down the vertical arm to the centre of the horizontal arm.
set reach [expr {5 * $dbu}]
set centre [trunk_run clock_trunk $root $centre_x [expr {$port_y - $reach}] $centre_x $centre_y]

# H-TREE
# From the centre across to each lane column, then up and down to the lane pins, so that
# every lane sees the same number of buffers and length of wire. The lane clock pins stand on
# the lanes' centre columns, under the M7 power straps that feed the lanes, so the runs to them
# keep 3 um towards the die's centre, where M7 is free. Along the straps the router took the
# last 69 um into each pin on M5 (top-8 trial).
set column_offset [expr {3 * $dbu}]
set corners {}
foreach side {west east} pin_column [list [lindex $lane_xs 0] [lindex $lane_xs end]] \
    x [list [expr {[lindex $lane_xs 0] + $column_offset}] [expr {[lindex $lane_xs end] - $column_offset}]] {
  set corner [trunk_run clock_$side $centre $centre_x $centre_y $x $centre_y]
  dict set corners $side [list $corner $x]
  foreach pin $lane_pins {
    lassign $pin iterm pin_x pin_y
    if { $pin_x != $pin_column } {
      continue
    }
    set half [expr {$pin_y > $centre_y ? "north" : "south"}]
    set end [trunk_run clock_${side}_$half $corner $x $centre_y $x $pin_y]
    $iterm disconnect
    $iterm connect $end

    # The lane pins are on M5, and the router still ran the last link of the west lanes on M5
    # all the way into the pin (top-8 trial). M5 is closed along that link, from the edge of its
    # buffer to 2.5 um before the pin, so that the link keeps to M7. Release 1.2 began the
    # closure 2 um past the buffer, and the router took the link down those 2 um on M5.
    set link_box [[[$end getFirstOutput] getInst] getBBox]
    set start_y [expr {$pin_y > $centre_y ? [$link_box yMax] : [$link_box yMin]}]
    set near_y [expr {$pin_y > $centre_y ? $pin_y - 2.5 * $dbu : $pin_y + 2.5 * $dbu}]
    set link_left [expr {round(min($x, $pin_x) - 0.5 * $dbu)}]
    set link_right [expr {round(max($x, $pin_x) + 0.5 * $dbu)}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
      $link_left [expr {round(min($start_y, $near_y))}] $link_right [expr {round(max($start_y, $near_y))}]

    # No cell stands under the link. The tree's buffers and gates placed there reached their pins
    # round the M5 closure on M4, off the trunk layers (trial T6, four nets), and the link's own
    # buffer met their wires where it climbs to M7.
    set lane_box [[$iterm getInst] getBBox]
    set strip_y [expr {$pin_y > $centre_y ? [$lane_box yMin] : [$lane_box yMax]}]
    odb::dbBlockage_create $block [expr {$link_left - round(0.5 * $dbu)}] [expr {round(min($start_y, $strip_y))}] \
      [expr {$link_right + round(0.5 * $dbu)}] [expr {round(max($start_y, $strip_y))}]
  }
}

# REGISTER TAPS
# The top's registers are split into three groups by place, each with a tap of its own on
# the H-tree: west of the lane columns' midpoints, east of them, and the middle. Smaller
# groups make shallower trees.
lassign [dict get $corners west] west_net west_x
lassign [dict get $corners east] east_net east_x
set taps [dict create \
  west [trunk_buffer clock_registers_west $west_x $centre_y $west_net] \
  middle [trunk_buffer clock_registers $centre_x $centre_y $centre] \
  east [trunk_buffer clock_registers_east $east_x $centre_y $east_net]]
set west_edge [expr {($west_x + $centre_x) / 2}]
set east_edge [expr {($east_x + $centre_x) / 2}]
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set group [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "middle")}]
  $iterm disconnect
  $iterm connect [dict get $taps $group]
}

# The cells under the trunk make way for it, and it is kept as it stands.
detailed_placement
foreach buffer $::trunk_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
utl::info FLW 951 "Clock trunk, H-tree and register taps of [llength $::trunk_buffers] buffers;\
  [llength $loads] loads on the taps."
