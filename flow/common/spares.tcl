set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER
# Twenty spares and the two ties that hold them, in rows of about 3 um. Every spare input and
# the flip-flops' D, SI and SE go to the tie-low, the tie-high is left free for an ECO, and no
# output is connected.
set spare_rows {
  {SDFHx1 SDFHx1}
  {NAND2x2 NAND2x2 NOR2x2 NOR2x2 INVx2 INVx2}
  {AOI22x1 AOI22x1 OAI22x1 OAI22x1 TIELOx1 TIEHIx1}
  {XOR2x2 XNOR2x2 BUFx4 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1}
}
set spare_flavour _ASAP7_75t_L
set cluster_half_width [expr {round(1.7 * $dbu)}]
set cluster_half_height [expr {round(0.6 * $dbu)}]

# RADIUS
# Every logic cell is to have a cluster centre within SPARE_RADIUS. The centres are set for a
# smaller radius, because legalization, the clock tree and repair still move and add cells.
set radius [expr {($::env(SPARE_RADIUS) - $::env(SPARE_RADIUS_MARGIN)) * $dbu}]

proc spare_is_logic { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    return 0
  }
  set name [$master getName]
  return [expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]
    && ![string match spare_* [$inst getName]]}]
}

# A cell that global placement left over a macro or its halo counts at the nearest place off
# them, where legalization will move it.
set macro_halo [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
      [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
  }
}
proc spare_over_macro { x y boxes } {
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if { $x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y } {
      return 1
    }
  }
  return 0
}
proc spare_off_macros { x y boxes dbu } {
  if { ![spare_over_macro $x $y $boxes] } {
    return [list $x $y]
  }
  for { set ring 1 } { $ring <= 200 } { incr ring } {
    set steps [expr {8 * $ring}]
    for { set step 0 } { $step < $steps } { incr step } {
      set angle [expr {2 * acos(-1) * $step / $steps}]
      set place_x [expr {round($x + $ring * $dbu * cos($angle))}]
      set place_y [expr {round($y + $ring * $dbu * sin($angle))}]
      if { ![spare_over_macro $place_x $place_y $boxes] } {
        return [list $place_x $place_y]
      }
    }
  }
  return [list $x $y]
}

set logic {}
set moved_cells 0
foreach inst [$block getInsts] {
  if { [spare_is_logic $inst] } {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set place [spare_off_macros $x $y $macro_boxes $dbu]
    if { $place != [list $x $y] } {
      incr moved_cells
    }
    lappend logic $place
  }
}
if { [llength $logic] == 0 } {
  utl::error FLW 985 "No placed logic cell to put spares beside."
}

# SRAM pins count as logic too, since the clock tree and the hold repairs put buffers beside them
# (the lane's SRAM clock buffers).
set pin_points 0
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      set box [$iterm getBBox]
      lappend logic [spare_off_macros [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $macro_boxes $dbu]
      incr pin_points
    }
  }
}

# A level that sets ::spare_port_points counts its signal ports as logic as well, since repairs
# after placement put buffers beside them.
set port_points 0
if { [info exists ::spare_port_points] && $::spare_port_points } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$bterm getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr port_points
  }
}

# A level may name further points to cover in ::spare_extra_points, in database units, where its
# clock trees run through ground that holds no logic.
set extra_points 0
if { [info exists ::spare_extra_points] } {
  foreach point $::spare_extra_points {
    lappend logic [spare_off_macros {*}$point $macro_boxes $dbu]
    incr extra_points
  }
}

# KEEP-OUTS
# Macros with their halo, the placement blockages, and a strip along every pin edge: the level's
# own ports and the pins of its hardened blocks. A level adds its own boxes in ::spare_keepouts.
set halo [expr {round(($::env(SPARE_MACRO_HALO) + 0.5) * $dbu)}]
set strip [expr {round($::env(SPARE_PIN_STRIP) * $dbu)}]
set keepouts {}
if { [info exists ::spare_keepouts] } {
  set keepouts $::spare_keepouts
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if { [string match fakeram* [$master getName]] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      lappend pins [$iterm getBBox]
    }
  }
  if { [llength $pins] > 0 } {
    set xs [concat {*}[lmap pin $pins { list [$pin xMin] [$pin xMax] }]]
    set ys [concat {*}[lmap pin $pins { list [$pin yMin] [$pin yMax] }]]
    lappend keepouts [list [expr {[tcl::mathfunc::min {*}$xs] - $strip}] [expr {[tcl::mathfunc::min {*}$ys] - $strip}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $strip}] [expr {[tcl::mathfunc::max {*}$ys] + $strip}]]
  }
}
set hard_keepouts $keepouts
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![$blockage isSoft] } {
    lappend hard_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  lappend keepouts [list [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $strip}] \
    [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $strip}]]
}

set core [$block getCoreArea]
proc spare_site_free { x y } {
  upvar core core keepouts keepouts cluster_half_width half_x cluster_half_height half_y
  set low_x [expr {$x - $half_x}]
  set high_x [expr {$x + $half_x}]
  set low_y [expr {$y - $half_y}]
  set high_y [expr {$y + $half_y}]
  if { $low_x < [$core xMin] || $high_x > [$core xMax] || $low_y < [$core yMin] || $high_y > [$core yMax] } {
    return 0
  }
  foreach box $keepouts {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    if { $low_x < $box_high_x && $high_x > $box_low_x && $low_y < $box_high_y && $high_y > $box_low_y } {
      return 0
    }
  }
  return 1
}

# Nearest free place on rings of 1 um steps, up to reach um away.
proc spare_free_place { x y reach } {
  upvar core core keepouts keepouts cluster_half_width cluster_half_width \
    cluster_half_height cluster_half_height dbu dbu
  if { [spare_site_free $x $y] } {
    return [list $x $y]
  }
  for { set ring 1 } { $ring <= $reach } { incr ring } {
    set steps [expr {8 * $ring}]
    for { set step 0 } { $step < $steps } { incr step } {
      set angle [expr {2 * acos(-1) * $step / $steps}]
      set place_x [expr {round($x + $ring * $dbu * cos($angle))}]
      set place_y [expr {round($y + $ring * $dbu * sin($angle))}]
      if { [spare_site_free $place_x $place_y] } {
        return [list $place_x $place_y]
      }
    }
  }
  return {}
}

# CENTRES
# A hexagonal lattice of pitch radius * sqrt(3) covers the plane within the radius. A lattice
# point is kept when it is the nearest one to a logic cell, and moved to the nearest free place.
set column_pitch [expr {$radius * sqrt(3.0)}]
set row_pitch [expr {$radius * 1.5}]
# The first row stands half a radius inside the lowest logic, where a row's reach begins.
set origin_x [tcl::mathfunc::min {*}[lmap point $logic { lindex $point 0 }]]
set origin_y [expr {[tcl::mathfunc::min {*}[lmap point $logic { lindex $point 1 }]] + $radius / 2}]
proc spare_lattice_point { column row } {
  upvar column_pitch column_pitch row_pitch row_pitch origin_x origin_x origin_y origin_y
  return [list [expr {$origin_x + ($column + ($row % 2) * 0.5) * $column_pitch}] [expr {$origin_y + $row * $row_pitch}]]
}
set used [dict create]
foreach cell $logic {
  lassign $cell x y
  set near_row [expr {round(($y - $origin_y) / $row_pitch)}]
  set best {}
  set best_distance inf
  foreach row [list [expr {$near_row - 1}] $near_row [expr {$near_row + 1}]] {
    set near_column [expr {round(($x - $origin_x) / $column_pitch - ($row % 2) * 0.5)}]
    foreach column [list [expr {$near_column - 1}] $near_column [expr {$near_column + 1}]] {
      lassign [spare_lattice_point $column $row] point_x point_y
      set distance [expr {hypot($x - $point_x, $y - $point_y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $column $row]
      }
    }
  }
  dict set used $best 1
}
set centres {}
foreach point [lsort -dictionary [dict keys $used]] {
  lassign [spare_lattice_point {*}$point] x y
  set place [spare_free_place [expr {round($x)}] [expr {round($y)}] 20]
  if { $place != {} } {
    lappend centres $place
  }
}

# A cell left out of reach by a moved or dropped point gets a cluster of its own beside it.
proc spare_uncovered { cells centres radius } {
  set left {}
  foreach cell $cells {
    lassign $cell x y
    set covered 0
    foreach centre $centres {
      lassign $centre centre_x centre_y
      if { hypot($x - $centre_x, $y - $centre_y) <= $radius } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend left $cell
    }
  }
  return $left
}
set added 0
set soft 0
set left [spare_uncovered $logic $centres $radius]
while { [llength $left] > 0 } {
  lassign [lindex $left 0] seed_x seed_y
  set near [lmap cell $left {
    expr { hypot([lindex $cell 0] - $seed_x, [lindex $cell 1] - $seed_y) <= $radius ? $cell : [continue] } }]
  set x [expr {round([tcl::mathop::+ {*}[lmap cell $near { lindex $cell 0 }]] / double([llength $near]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap cell $near { lindex $cell 1 }]] / double([llength $near]))}]
  set place [spare_free_place $x $y [expr {int($radius / $dbu)}]]
  if { $place != {} && hypot([lindex $place 0] - $seed_x, [lindex $place 1] - $seed_y) > $radius } {
    set place {}
  }
  if { $place == {} } {
    set x $seed_x
    set y $seed_y
    set place [spare_free_place $x $y [expr {int($radius / $dbu) - 1}]]
  }
  if { $place == {} } {
    # Inside the lane's macro channels the only places in reach lie under the soft blockages that
    # keep the global placer out of the channels' mouths.
    set all_keepouts $keepouts
    set keepouts $hard_keepouts
    set place [spare_free_place $x $y [expr {int($radius / $dbu) - 1}]]
    set keepouts $all_keepouts
    if { $place != {} } {
      incr soft
    }
  }
  if { $place == {} } {
    utl::error FLW 986 "No free place for spares within reach of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um."
  }
  if { hypot([lindex $place 0] - $seed_x, [lindex $place 1] - $seed_y) > $radius } {
    utl::error FLW 991 "The spares placed for [expr {$seed_x / double($dbu)}] [expr {$seed_y / double($dbu)}] um\
      are out of its reach."
  }
  lappend centres $place
  incr added
  set left [spare_uncovered $left [list $place] $radius]
}

# A centre is dropped when every cell in its reach has another centre in reach, the centres with
# the fewest cells first.
proc spare_reach_counts { cells centres radius } {
  set counts [lrepeat [llength $centres] 0]
  set owners {}
  foreach cell $cells {
    lassign $cell x y
    set reached {}
    set index 0
    foreach centre $centres {
      if { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $radius } {
        lappend reached $index
      }
      incr index
    }
    foreach index $reached {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    lappend owners $reached
  }
  return [list $counts $owners]
}
lassign [spare_reach_counts $logic $centres $radius] counts owners
set order [lsort -integer -indices $counts]
set dropped {}
foreach candidate $order {
  set needed 0
  foreach reached $owners {
    if { $candidate in $reached } {
      set others [llength [lmap index $reached { expr { $index != $candidate && $index ni $dropped ? $index : [continue] } }]]
      if { $others == 0 } {
        set needed 1
        break
      }
    }
  }
  if { !$needed } {
    lappend dropped $candidate
  }
}
set kept {}
set index 0
foreach centre $centres {
  if { $index ni $dropped } {
    lappend kept $centre
  }
  incr index
}
set centres $kept

# CLOCKS
# A spare flip-flop takes the clock port behind the registers nearest to it, through buffers and
# clock gates, and joins that port's net ahead of the clock tree, which then balances it.
proc spare_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set port [spare_clock_port [$inst findITerm CLK]]
    if { $port != "" } {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $port]
    }
  }
}
if { [llength $registers] == 0 } {
  utl::error FLW 987 "No register with a clock port behind it."
}
# A level may name boxes whose clusters take a given clock port, in ::spare_clock_boxes.
proc spare_nearest_clock { x y registers } {
  if { [info exists ::spare_clock_boxes] } {
    foreach entry $::spare_clock_boxes {
      lassign $entry low_x low_y high_x high_y port
      if { $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y } {
        return $port
      }
    }
  }
  set nearest [lsort -real -index 0 [lmap register $registers {
    lassign $register register_x register_y port
    list [expr {hypot($x - $register_x, $y - $register_y)}] $port
  }]]
  set votes [dict create]
  foreach entry [lrange $nearest 0 7] {
    dict incr votes [lindex $entry 1]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# CLOCK CORRIDORS
# A cluster far from every register of its clock gets a clock branch of its own through ground
# that may hold no logic, such as the top's north edge channel between its north-east ports and the
# host bus's registers, and the branch's buffers need spares in reach too. Such a cluster adds
# points every half radius on the way to the nearest register of its clock, moved off the macros,
# and any point out of reach gets a cluster beside it.
proc spare_nearest_register { x y registers port } {
  set best {}
  set best_distance inf
  foreach register $registers {
    lassign $register register_x register_y register_port
    if { $register_port == $port } {
      set distance [expr {hypot($x - $register_x, $y - $register_y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $register_x $register_y]
      }
    }
  }
  return [list $best_distance {*}$best]
}
set corridor {}
foreach centre $centres {
  lassign $centre x y
  lassign [spare_nearest_register $x $y $registers [spare_nearest_clock $x $y $registers]] distance register_x register_y
  if { $distance <= $radius } {
    continue
  }
  set steps [expr {int(ceil($distance / ($radius / 2.0)))}]
  for { set step 1 } { $step < $steps } { incr step } {
    lappend corridor [spare_off_macros [expr {round($x + ($register_x - $x) * $step / double($steps))}] \
      [expr {round($y + ($register_y - $y) * $step / double($steps))}] $macro_boxes $dbu]
  }
}
set corridor_clusters 0
foreach point [spare_uncovered $corridor $centres $radius] {
  if { [llength [spare_uncovered [list $point] $centres $radius]] == 0 } {
    continue
  }
  lassign $point x y
  set place [spare_free_place $x $y [expr {int($radius / $dbu) - 1}]]
  if { $place == {} } {
    utl::error FLW 984 "No free place for spares within reach of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um\
      on a clock corridor."
  }
  lappend centres $place
  incr corridor_clusters
}

# CLUSTERS
# Each row of a cluster takes the free span of its placement row nearest to the centre, clear of
# taps, other fixed cells and the keep-outs, and the cluster is then fixed there. The detailed placer moves the
# logic off it: left to legalize with the rest, one spare of the top went 23.7 um from its
# cluster (trial S5).
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_orients [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend row_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
proc spare_span_free { y low high } {
  upvar row_spans row_spans row_taken row_taken hard_keepouts hard_keepouts row_height row_height
  foreach box $hard_keepouts {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    if { $low < $box_high_x && $high > $box_low_x && $y < $box_high_y && $y + $row_height > $box_low_y } {
      return 0
    }
  }
  set inside 0
  if { [dict exists $row_spans $y] } {
    foreach span [dict get $row_spans $y] {
      if { $low >= [lindex $span 0] && $high <= [lindex $span 1] } {
        set inside 1
      }
    }
  }
  if { !$inside } {
    return 0
  }
  if { [dict exists $row_taken $y] } {
    foreach span [dict get $row_taken $y] {
      if { $low < [lindex $span 1] && $high > [lindex $span 0] } {
        return 0
      }
    }
  }
  return 1
}
proc spare_row_start { x y width } {
  upvar row_spans row_spans row_taken row_taken site_width site_width hard_keepouts hard_keepouts \
    row_height row_height
  for { set step 0 } { $step <= 200 } { incr step } {
    foreach start [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if { [spare_span_free $y $start [expr {$start + $width}]] } {
        return $start
      }
    }
  }
  return {}
}
set gates {}
set ties {}
set flops 0
set clock_counts [dict create]
set index 0
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
  lassign $centre centre_x centre_y
  set cluster [format "spare_c%03d" $index]
  set low [odb::dbNet_create $block ${cluster}_low]
  set port [spare_nearest_clock $centre_x $centre_y $registers]
  set clock [[$block findBTerm $port] getNet]
  dict incr clock_counts $port
  set counts [dict create]
  set y [expr {[$core yMin] + (round(($centre_y - [$core yMin]) / double($row_height)) - 2) * $row_height}]
  foreach row $spare_rows {
    set width 0
    foreach cell $row {
      incr width [[$db findMaster $cell$spare_flavour] getWidth]
    }
    set x [expr {[$core xMin] + round(($centre_x - $width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set x [spare_row_start $x $y $width]
    if { $x == {} } {
      utl::error FLW 992 "No free span in the row at [expr {$y / double($dbu)}] um for $cluster."
    }
    dict lappend row_taken $y [list $x [expr {$x + $width}]]
    set orient [dict get $row_orients $y]
    foreach cell $row {
      set master [$db findMaster $cell$spare_flavour]
      if { $cell == "TIELOx1" } {
        set name ${cluster}_tielo
      } elseif { $cell == "TIEHIx1" } {
        set name ${cluster}_tiehi
      } else {
        dict incr counts $cell
        set name ${cluster}_[string tolower $cell]_[dict get $counts $cell]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if { $cell == "TIELOx1" } {
        [$inst findITerm L] connect $low
        lappend ties $name
        continue
      }
      if { $cell == "TIEHIx1" } {
        lappend ties $name
        continue
      }
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getName] == "CLK" } {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
      if { $cell == "SDFHx1" } {
        incr flops
      } else {
        lappend gates $name
      }
    }
    incr y $row_height
  }
  incr index
}

# Repair neither resizes nor removes a spare gate or tie, nor buffers the tie nets. The flip-flops
# stay free of it, since the tree builder stops at a dont_touch sink.
set_dont_touch [get_cells [concat $gates $ties]]
set_dont_touch [get_nets spare_c*_low]
global_connect
utl::info FLW 988 [format "Placed %d spare clusters (%d added beside cells that the lattice left out of reach, %d\
  of them under soft blockages, %d dropped as not needed and %d added on clock corridors): %d gates, %d flip-flops and %d ties, clocks %s, for a radius of %.1f um\
  around %d logic cells (%d counted off the macros), %d pins, %d ports and %d further points." $index $added $soft [llength $dropped] \
  $corridor_clusters \
  [llength $gates] $flops [llength $ties] $clock_counts [expr {$radius / double($dbu)}] \
  [expr {[llength $logic] - $pin_points - $port_points - $extra_points}] $moved_cells $pin_points $port_points $extra_points]
