# LIMITS
set slvt_max 32.0
set utilization_target 52.0
set utilization_tolerance 2.0
set channel_max 12.0
set lane_master tlsrx_lane

set level $::env(CHECK_LEVEL)
if { $level ni {lane top} } {
  error "CHECK_LEVEL is '$level', not lane or top"
}
set failures {}

# DATABASE
# A DEF is read with the LEFs in CHECK_LEFS.
set database $::env(CHECK_DB)
if { ![file exists $database] } {
  error "database '$database' is missing"
}
if { [file extension $database] == ".def" } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# CELLS
# Fill and decap are left out everywhere. Taps count as area but are no logic cells.
set logic 0
set slvt 0
set cell_area 0
set spare_cells 0
set spare_area 0
set tap_area 0
set macro_area 0
set lanes {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if { [$master isFiller] || [string match DECAP* $name] } {
    continue
  }
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    if { $name == $lane_master } {
      lappend lanes $instance
    }
    continue
  }
  if { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + $area}]
  if { [string match spare_c* [$instance getName]] } {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
  if { [string match *_SL $name] } {
    incr slvt
  }
}
if { $logic == 0 } {
  error "no standard cell in $database"
}

set micron2 [expr {double($dbu) * $dbu}]
set slvt_share [expr {100.0 * $slvt / $logic}]
puts [format "%-28s %12s" figure value]
puts [format "%-28s %12d" "standard cells" $logic]
puts [format "%-28s %12d" "SLVT cells" $slvt]
puts [format "%-28s %11.1f%%" "SLVT share" $slvt_share]
if { $slvt_share > $slvt_max } {
  lappend failures [format "SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_max]
}

# LANE UTILIZATION
# Standard cells, taps and macros over the core area.
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "%-28s %12.1f" "standard cell area, um2" [expr {$cell_area / $micron2}]]
puts [format "%-28s %12.1f" "tap area, um2" [expr {$tap_area / $micron2}]]
puts [format "%-28s %12.1f" "macro area, um2" [expr {$macro_area / $micron2}]]
puts [format "%-28s %12.1f" "core area, um2" [expr {$core_area / $micron2}]]
puts [format "%-28s %11.1f%%" "utilization" $utilization]
puts [format "Spares and ties: %d cells, %.1f um2, %.2f%% of the standard cell area" $spare_cells \
  [expr {$spare_area / $micron2}] [expr {100.0 * $spare_area / $cell_area}]]
if { $level == "lane" && abs($utilization - $utilization_target) > $utilization_tolerance } {
  lappend failures [format "lane utilization %.1f%% is outside %.0f%% +- %.0f points" \
    $utilization $utilization_target $utilization_tolerance]
}

# TOP CHANNELS
# For each lane, the gap on each side to the nearest lane that faces it, or else to the die
# edge. Gaps between lanes stacked north and south are the horizontal arm, which holds the top
# logic and is no channel. Every other gap is a channel.
proc facing { a b side } {
  if { $side in {west east} } {
    return [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
  }
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}]
}

if { $level == "top" } {
  if { [llength $lanes] != 4 } {
    lappend failures "the top holds [llength $lanes] lanes, not 4"
  }
  puts ""
  puts [format "%-10s %9s %9s %9s %9s" lane west east south north]
  foreach lane $lanes {
    set box [$lane getBBox]
    set gaps {}
    foreach side {west east south north} {
      switch $side {
        west  { set gap [expr {[$box xMin] - [$die xMin]}] }
        east  { set gap [expr {[$die xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$die yMin]}] }
        north { set gap [expr {[$die yMax] - [$box yMax]}] }
      }
      set neighbour ""
      foreach other $lanes {
        set other_box [$other getBBox]
        if { $other == $lane || ![facing $box $other_box $side] } {
          continue
        }
        switch $side {
          west  { set distance [expr {[$box xMin] - [$other_box xMax]}] }
          east  { set distance [expr {[$other_box xMin] - [$box xMax]}] }
          south { set distance [expr {[$box yMin] - [$other_box yMax]}] }
          north { set distance [expr {[$other_box yMin] - [$box yMax]}] }
        }
        if { $distance >= 0 && $distance < $gap } {
          set gap $distance
          set neighbour [$other getName]
        }
      }
      set microns [expr {$gap / double($dbu)}]
      if { $neighbour != "" && $side in {south north} } {
        lappend gaps [format "(%.2f)" $microns]
        continue
      }
      lappend gaps [format "%.2f" $microns]
      if { $microns > $channel_max } {
        set towards [expr {$neighbour == "" ? "the die edge" : $neighbour}]
        lappend failures [format "channel %s of %s to %s is %.2f um, over %.0f" $side \
          [$lane getName] $towards $microns $channel_max]
      }
    }
    puts [format "%-10s %9s %9s %9s %9s" [$lane getName] {*}$gaps]
  }
  puts "Figures in parentheses face the horizontal arm and are no channel."
}

# VERDICT
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "CELL MIX FAIL: [join $failures {; }]"
  exit 1
}
puts "CELL MIX PASS"
