set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHARED LANE INPUT REGISTERS
# One top register drives the same input pin of all four lanes (combine results and the
# configuration entry; the lane data, descriptors and staged keys have a copy for each lane,
# about 140 registers on top-7). Its output net spans the four lanes whatever its place
# inside them, so the placer leaves it by its fan-in at the west end of the arm, 400 um from
# the east lanes. These registers are held in a strip around the points that are equally far
# from their four lane pins, in the middle of the arm. The strip lets other cells in, stays
# clear of the arm's edges and of the foot of the vertical arm, where the north edge's nets
# and the clock trunk come down, and is sized for a low density of registers alone.
proc lane_input_register { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $inputs] != 1 } {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Lane input pins by the register that drives them.
set loads [dict create]
foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] != "tlsrx_lane" } {
    continue
  }
  foreach iterm [$lane getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    set register [lane_input_register [$iterm getNet]]
    if { $register != "NULL" } {
      dict lappend loads [$register getName] $iterm
    }
  }
}

proc pin_y { iterm } {
  lassign [$iterm getAvgXY] found x y
  return $y
}

proc mean_pin { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set members [dict create]
dict for {name iterms} $loads {
  if { [llength [lsort -unique [lmap iterm $iterms { [$iterm getInst] getName }]]] == 4 } {
    dict set members $name $iterms
  }
}
if { [dict size $members] == 0 } {
  utl::error FLW 960 "No register drives the same input of all four lanes."
}

# The strip spans the centres in x, with 5 um spare at each end, and is 30 um tall. It is cut
# into columns 10 um wide, and each register goes to the column of its own centre, since the
# strip alone let them drift 90 um west along it.
set centres [lmap iterms [dict values $members] { mean_pin $iterms }]
set xs [lsort -real [lmap centre $centres { lindex $centre 0 }]]
set ys [lsort -real [lmap centre $centres { lindex $centre 1 }]]
set y_middle [expr {round([lindex $ys [expr {[llength $ys] / 2}]])}]
set x_low [expr {round([lindex $xs 0]) - 5 * $dbu}]
set x_high [expr {round([lindex $xs end]) + 5 * $dbu}]
set strip_half_height [expr {15 * $dbu}]
set column_width [expr {10 * $dbu}]

# NORTH AND SOUTH BRANCHES
# A tree of least wire joins the four pins in a U as readily as in an H, and repair strings its
# buffers along the U, so the last lane came 600 um down a 280 um reach. Each register drives a
# buffer for the two north lanes and one for the two south lanes instead, which leaves every
# lane the shortest way. The buffers keep their cell and place in the strip.
set branch_cell $::env(LANE_INPUT_BUFFER)
dict for {name iterms} $members {
  lassign [mean_pin $iterms] x y
  set column [expr {int(($x - $x_low) / $column_width)}]
  set group [$block findGroup lane_inputs_$column]
  if { $group == "NULL" } {
    set region [odb::dbRegion_create $block lane_inputs_$column]
    $region setRegionType INCLUSIVE
    set left [expr {$x_low + $column * $column_width}]
    odb::dbBox_create $region $left [expr {$y_middle - $strip_half_height}] [expr {$left + $column_width}] \
      [expr {$y_middle + $strip_half_height}]
    set group [odb::dbGroup_create $region lane_inputs_$column]
  }
  $group addInst [$block findInst $name]
  foreach half {north south} {
    set half_pins [lmap iterm $iterms {
      expr { ([pin_y $iterm] > $y_middle) == ($half == "north") ? $iterm : [continue] } }]
    set pin_names [lmap iterm $half_pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $pin_names \
      -location [list [expr {$x / double($dbu)}] [expr {$y_middle / double($dbu)}]] \
      -buffer_name lane_input_$half -net_name lane_input_${half}_net]
    $group addInst [$block findInst [get_full_name $buffer]]
    set_dont_touch $buffer
  }
}
utl::info FLW 961 [format "%d shared lane input registers, each with a north and a south buffer, held in\
  columns over %.1f %.1f %.1f %.1f um." [dict size $members] \
  [expr {$x_low / double($dbu)}] [expr {($y_middle - $strip_half_height) / double($dbu)}] \
  [expr {$x_high / double($dbu)}] [expr {($y_middle + $strip_half_height) / double($dbu)}]]

# PER-LANE REGISTERS
# A beat register of dispatch that drives the pins of one lane only is held beside that lane's
# input window, so that the long wires carry dispatch's shared beat once toward the four lanes
# rather than four buses from the centre. The descriptor registers stay with dispatch: beside the
# east lanes, their paths from the tracker at the west end missed setup by 45 ps (trial T8). The box starts 4 um off the pin edge, which keeps the pins'
# own wires clear, and is as deep as its registers need at a density of 35%. The key staging
# registers stand beside their lanes without a box; boxes for them and for the combine unit's
# lane registers overflowed the foot of the vertical arm (trial T3).
set lane_units {u_dispatch.lin_data* u_dispatch.lin_seq* u_dispatch.lin_dup* u_dispatch.lin_entry*
  u_dispatch.lin_bytes* u_dispatch.lin_sop* u_dispatch.lin_eop*}
set window_gap [expr {4 * $dbu}]
set lane_groups [dict create]
dict for {name iterms} $loads {
  if { [dict exists $members $name] } {
    continue
  }
  set lanes_driven [lsort -unique [lmap iterm $iterms { [$iterm getInst] getName }]]
  if { [llength $lanes_driven] != 1 } {
    continue
  }
  set matched 0
  foreach pattern $lane_units {
    if { [string match $pattern $name] } {
      set matched 1
    }
  }
  if { !$matched } {
    continue
  }
  set interface [lindex [split [[[lindex $iterms 0] getMTerm] getName] _] 0]
  dict lappend lane_groups [lindex $lanes_driven 0]/$interface $name
}
set held 0
dict for {key names} $lane_groups {
  lassign [split $key /] lane_name interface
  set lane [$block findInst $lane_name]
  set xs {}
  set pin_edge_y 0
  set register_area 0.0
  foreach name $names {
    foreach iterm [dict get $loads $name] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      set pin_edge_y $y
    }
    set master [[$block findInst $name] getMaster]
    set register_area [expr {$register_area + [$master getWidth] * double([$master getHeight])}]
  }
  set xs [lsort -integer $xs]
  set left [expr {[lindex $xs 0] - 2 * $dbu}]
  set right [expr {[lindex $xs end] + 2 * $dbu}]
  set depth [expr {max(6 * $dbu, round($register_area / 0.35 / ($right - $left)))}]
  set lane_box [$lane getBBox]
  if { $pin_edge_y > ([$lane_box yMin] + [$lane_box yMax]) / 2 } {
    set box [list $left [expr {$pin_edge_y + $window_gap}] $right [expr {$pin_edge_y + $window_gap + $depth}]]
  } else {
    set box [list $left [expr {$pin_edge_y - $window_gap - $depth}] $right [expr {$pin_edge_y - $window_gap}]]
  }
  set region_name lane_registers_[string map {u_ {}} $lane_name]_$interface
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $region_name]
  foreach name $names {
    $group addInst [$block findInst $name]
    incr held
  }
  utl::info FLW 966 [format "%s: %d registers over %.1f %.1f %.1f %.1f um." $region_name [llength $names] \
    {*}[lmap value $box { expr {$value / double($dbu)} }]]
}
utl::info FLW 967 "$held per-lane registers held beside their lanes' windows."

# EGRESS MERGE
# The merge takes the four lanes' output buses, whose windows lie equally far either side of the
# vertical arm, so it is held at the centre of the arm, under the shared input strip, and one
# merged bus runs on to the egress ports at the east edge.
set die_box [$block getDieArea]
set die_middle_x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
set egress_half_width [expr {20 * $dbu}]
set egress_height [expr {24 * $dbu}]
set egress_top [expr {$y_middle - $strip_half_height - 2 * $dbu}]
set egress_box [list [expr {$die_middle_x - $egress_half_width}] [expr {$egress_top - $egress_height}] \
  [expr {$die_middle_x + $egress_half_width}] $egress_top]
set egress_cells [lmap inst [$block getInsts] { expr { [string match u_egress.* [$inst getName]] ? $inst : [continue] } }]
if { [llength $egress_cells] == 0 } {
  utl::error FLW 964 "No cell of the egress merge found."
}
set region [odb::dbRegion_create $block egress_merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$egress_box
set group [odb::dbGroup_create $region egress_merge]
foreach inst $egress_cells {
  $group addInst $inst
}
utl::info FLW 965 [format "%d cells of the egress merge held over %.1f %.1f %.1f %.1f um." \
  [llength $egress_cells] {*}[lmap value $egress_box { expr {$value / double($dbu)} }]]

# COMBINE UNIT
# The combine unit stands at the centre of the arm, over the shared input strip. Left free, its
# lane side drifted toward the north lanes' request windows and into the foot of the vertical
# arm, whose routing then overflowed.
set combine_half_width [expr {30 * $dbu}]
set combine_height [expr {40 * $dbu}]
set combine_bottom [expr {$y_middle + $strip_half_height + 2 * $dbu}]
set combine_box [list [expr {$die_middle_x - $combine_half_width}] $combine_bottom \
  [expr {$die_middle_x + $combine_half_width}] [expr {$combine_bottom + $combine_height}]]
set combine_cells [lmap inst [$block getInsts] {
  expr { [string match u_combine.* [$inst getName]] && ![$inst isBlock] && [$inst getGroup] == "NULL" ? $inst : [continue] } }]
if { [llength $combine_cells] == 0 } {
  utl::error FLW 968 "No cell of the combine unit found."
}
set region [odb::dbRegion_create $block combine_unit]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$combine_box
set group [odb::dbGroup_create $region combine_unit]
foreach inst $combine_cells {
  $group addInst $inst
}
utl::info FLW 969 [format "%d cells of the combine unit held over %.1f %.1f %.1f %.1f um." \
  [llength $combine_cells] {*}[lmap value $combine_box { expr {$value / double($dbu)} }]]

# RESYNC OUTPUT REGISTERS
# The resync ports stand on the north edge, over the north-west lane, 225 um above the resync
# queue in the arm. With the output registers beside the queue, their paths to the ports missed
# the flat timing of rsync_data by 15 ps (top-7). They are held at the arm's north edge beside the
# foot of the vertical arm instead, so that only the lane's height lies between them and their
# ports. In the edge channel by the ports (top-8 trials) the ready input reached them too soon:
# its hold padding then broke setup, and the resync reset synchronizer followed them to the reset
# pin and missed hold in shift.
set rsync_registers {}
foreach bterm [$block getBTerms] {
  if { [string match rsync_data* [$bterm getName]] && [$bterm getNet] != "NULL" } {
    set register [lane_input_register [$bterm getNet]]
    if { $register != "NULL" } {
      lappend rsync_registers $register
    }
  }
}
if { [llength $rsync_registers] < 40 } {
  utl::error FLW 962 "Found [llength $rsync_registers] resync output registers, expected 43."
}

# A box 37 um wide and 22 um deep under the north-west lane's inner corner, west of the foot's
# keep-out.
set north_west NULL
foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] != "tlsrx_lane" } {
    continue
  }
  if { $north_west == "NULL" || [[$lane getBBox] yMin] > [[$north_west getBBox] yMin] ||
       ([[$lane getBBox] yMin] == [[$north_west getBBox] yMin] && [[$lane getBBox] xMin] < [[$north_west getBBox] xMin]) } {
    set north_west $lane
  }
}
set lane_box [$north_west getBBox]
set resync_box [list [expr {[$lane_box xMax] - 47 * $dbu}] [expr {[$lane_box yMin] - 24 * $dbu}] \
  [expr {[$lane_box xMax] - 10 * $dbu}] [expr {[$lane_box yMin] - 2 * $dbu}]]
set region [odb::dbRegion_create $block resync_outputs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$resync_box
set group [odb::dbGroup_create $region resync_outputs]
foreach register $rsync_registers {
  $group addInst $register
}
utl::info FLW 963 [format "%d resync output registers held over %.1f %.1f %.1f %.1f um." \
  [llength $rsync_registers] {*}[lmap value $resync_box { expr {$value / double($dbu)} }]]
