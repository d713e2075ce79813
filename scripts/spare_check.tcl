# LIMITS
# Distances in um between cell centres.
set reach_limits [dict create lane 25.0 top 35.0]
set cluster_spread 5.0
set clock_ports [dict create lane {clk_core} top {clk_core clk_fabric}]
set listed_max 10

set level $::env(CHECK_LEVEL)
if { $level ni {lane top} } {
  error "CHECK_LEVEL is '$level', not lane or top"
}
set reach_limit [dict get $reach_limits $level]
set failures {}

# CLUSTER CONTENTS
# Instance suffix, master without its flavour, and role.
set roster {
  nand2x1_1 NAND2x1 spare  nand2x1_2 NAND2x1 spare  nand2x2_1 NAND2x2 spare  nand2x2_2 NAND2x2 spare
  nor2x1_1 NOR2x1 spare    nor2x1_2 NOR2x1 spare    nor2x2_1 NOR2x2 spare    nor2x2_2 NOR2x2 spare
  invx2_1 INVx2 spare      invx2_2 INVx2 spare      aoi22x1_1 AOI22x1 spare  aoi22x1_2 AOI22x1 spare
  oai22x1_1 OAI22x1 spare  oai22x1_2 OAI22x1 spare  xor2x2_1 XOR2x2 spare    xnor2x2_1 XNOR2x2 spare
  bufx4_1 BUFx4 spare      bufx4_2 BUFx4 spare      sdfhx1_1 SDFHx1 spare    sdfhx1_2 SDFHx1 spare
  tielo TIELOx1 tie        tiehi TIEHIx1 tie
}
set flavour _ASAP7_75t_L
set members_known [dict create {*}[concat {*}[lmap {suffix cell role} $roster { list $suffix $cell }]]]

# DATABASE
# A DEF is read with the LEFs in CHECK_LEFS.
set database $::env(CHECK_DB)
if { ![file exists $database] } {
  error "database '$database' is missing"
}
if { [file extension $database] == ".def" } {
  foreach lef $::env(CHECK_LEFS) {
    if { ![file exists $lef] } {
      error "LEF '$lef' is missing"
    }
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set micron2 [expr {double($dbu) * $dbu}]

proc centre { instance } {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_name { iterm } {
  set net [$iterm getNet]
  return [expr {$net == "NULL" ? "" : [$net getName]}]
}

# CELLS
# Cell area as scripts/cell_mix.tcl counts it: no fill, decap, taps or blocks.
set clusters [dict create]
set logic {}
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  set excluded [expr {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]
    || [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* $name]}]
  if { !$excluded } {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set instance_name [$instance getName]
  if { [regexp {^(spare_c[0-9]{3})_(.+)$} $instance_name -> cluster suffix] } {
    dict set clusters $cluster $suffix $instance
  } elseif { [string match spare_* $instance_name] } {
    lappend failures "$instance_name is named as a spare but belongs to no cluster"
  } elseif { !$excluded && [$instance isPlaced] } {
    lappend logic $instance
  }
}
if { [dict size $clusters] == 0 } {
  lappend failures "no spare cluster in $database"
}

# ROSTER, TIES AND OUTPUTS
set spares 0
set ties 0
set spare_area 0.0
set tie_area 0.0
set flops {}
set centres [dict create]
set widest [list 0.0 -]
dict for {cluster members} $clusters {
  foreach {suffix cell role} $roster {
    if { ![dict exists $members $suffix] } {
      lappend failures "cluster $cluster is missing ${cluster}_$suffix ($cell)"
    }
  }
  dict for {suffix instance} $members {
    if { ![dict exists $members_known $suffix] } {
      lappend failures "cluster $cluster holds [$instance getName], which is no member of a cluster"
    }
  }

  set low_name ${cluster}_low
  set low [$block findNet $low_name]
  if { $low == "NULL" } {
    lappend failures "tie-low net $low_name is missing"
  } else {
    set drivers {}
    foreach iterm [$low getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$low getBTerms] {
      lappend drivers [$bterm getName]
    }
    if { $drivers != [list ${cluster}_tielo/L] } {
      lappend failures "$low_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not by ${cluster}_tielo alone"
    }
  }

  set xs {}
  set ys {}
  foreach {suffix cell role} $roster {
    if { ![dict exists $members $suffix] } {
      continue
    }
    set instance [dict get $members $suffix]
    set name [$instance getName]
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if { [$master getName] != "$cell$flavour" } {
      lappend failures "$name is [$master getName], not $cell$flavour"
    }
    if { $role == "tie" } {
      incr ties
      set tie_area [expr {$tie_area + $area}]
    } else {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
    if { ![$instance isPlaced] } {
      lappend failures "$name is not placed"
    } else {
      lassign [centre $instance] x y
      lappend xs $x
      lappend ys $y
    }

    foreach iterm [$instance getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [net_name $iterm]
      if { [$iterm isOutputSignal] } {
        if { $suffix == "tielo" } {
          continue
        }
        if { $net != "" } {
          lappend failures "output $name/$pin is connected to $net"
        }
      } elseif { [$iterm isInputSignal] } {
        if { $cell == "SDFHx1" && $pin == "CLK" } {
          lappend flops [list $name $iterm]
        } elseif { $net != $low_name } {
          lappend failures "input $name/$pin is on [expr {$net == "" ? "no net" : $net}], not on $low_name"
        }
      }
    }
  }
  if { [llength $xs] > 0 } {
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set centres $cluster [list $centre_x $centre_y]
    foreach {suffix cell role} $roster {
      if { ![dict exists $members $suffix] || ![[dict get $members $suffix] isPlaced] } {
        continue
      }
      lassign [centre [dict get $members $suffix]] x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if { $distance > [lindex $widest 0] } {
        set widest [list $distance ${cluster}_$suffix]
      }
      if { $distance > $cluster_spread } {
        lappend failures [format "%s_%s is %.2f um from the centre of %s, over %.1f" $cluster $suffix \
          $distance $cluster $cluster_spread]
      }
    }
  }
}

# FLIP-FLOP CLOCKS
# From the CLK pin back to an input port through buffers and inverters, which the hand-built
# trunk at the top uses as well. A clock gate or any other cell on the way fails.
set ports [dict get $clock_ports $level]
set clock_counts [dict create]
foreach flop $flops {
  lassign $flop name iterm
  set net [$iterm getNet]
  set port ""
  set problem ""
  for { set depth 0 } { $depth < 64 && $problem == "" && $port == "" } { incr depth } {
    if { $net == "NULL" } {
      set problem [expr {$depth == 0 ? "has no net" : "is clocked through a cell whose input has no net"}]
      break
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set port [$bterm getName]
      }
    }
    if { $port != "" } {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      set problem "is clocked from net [$net getName], which has no driver"
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set problem "is clocked through clock gate [$cell getName] ($master)"
    } elseif { ![regexp {^(BUFx|INVx|HB[0-9]x|CKINVDCx)} $master] } {
      set problem "is clocked through [$cell getName] ($master), which is neither a buffer nor an inverter"
    }
    set net "NULL"
    foreach candidate [$cell getITerms] {
      if { [$candidate isInputSignal] } {
        set net [$candidate getNet]
      }
    }
  }
  if { $problem != "" } {
    lappend failures "$name/CLK $problem"
  } elseif { $port == "" } {
    lappend failures "$name/CLK reaches no input port within 64 cells"
  } elseif { $port ni $ports } {
    lappend failures "$name/CLK reaches port $port, which is no clock port of the $level"
  } else {
    dict incr clock_counts $port
  }
}

# SPARE CLOCK BRANCHES
# A clock buffer or inverter whose every load is a spare flip-flop's clock pin, or another such
# cell, exists only to clock the spares, and counts with them rather than with the logic. A cluster
# far from other registers, such as one beside the top's north-east ports, gets such a branch.
set spare_clock_pins [dict create]
foreach flop $flops {
  dict set spare_clock_pins [[lindex $flop 1] getId] 1
}
set branch [dict create]
foreach instance $logic {
  if { [regexp {^(BUF|INV|CKINV)} [[$instance getMaster] getName]] } {
    dict set branch [$instance getName] $instance
  }
}
set changed 1
while { $changed } {
  set changed 0
  dict for {name instance} $branch {
    set only_spares 1
    set loads 0
    foreach output [$instance getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        incr loads
        if { ![dict exists $spare_clock_pins [$load getId]] && ![dict exists $branch [[$load getInst] getName]] } {
          set only_spares 0
        }
      }
      if { [llength [[$output getNet] getBTerms]] > 0 } {
        set only_spares 0
      }
    }
    if { !$only_spares || $loads == 0 } {
      dict unset branch $name
      set changed 1
    }
  }
}
set branch_area 0.0
foreach instance [dict values $branch] {
  set master [$instance getMaster]
  set branch_area [expr {$branch_area + double([$master getWidth]) * [$master getHeight]}]
}
set logic [lmap instance $logic { expr { [dict exists $branch [$instance getName]] ? [continue] : $instance } }]

# REACH
# Distance from each logic cell to the nearest cluster centre. The centres are sorted into bins
# one limit wide, so a centre within the limit lies in the cell's bin or next to it. Cells with
# none there are measured against every centre.
set bins [dict create]
dict for {cluster point} $centres {
  lassign $point x y
  dict lappend bins [expr {int(floor($x / $reach_limit))}],[expr {int(floor($y / $reach_limit))}] $point
}
set all_centres [dict values $centres]
set reaches {}
foreach instance $logic {
  lassign [centre $instance] x y
  set column [expr {int(floor($x / $reach_limit))}]
  set row [expr {int(floor($y / $reach_limit))}]
  set nearest inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if { [dict exists $bins $key] } {
        foreach point [dict get $bins $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
      }
    }
  }
  if { $nearest > $reach_limit } {
    foreach point $all_centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
  }
  lappend reaches [list $nearest [$instance getName]]
}
set reaches [lsort -real -decreasing -index 0 $reaches]
set far {}
if { [dict size $centres] > 0 } {
  set far [lmap entry $reaches { expr { [lindex $entry 0] > $reach_limit ? $entry : [break] } }]
}
foreach entry [lrange $far 0 [expr {$listed_max - 1}]] {
  lassign $entry distance name
  lappend failures [format "logic cell %s is %.2f um from the nearest cluster centre, over %.0f" $name $distance $reach_limit]
}
if { [llength $far] > $listed_max } {
  lappend failures [format "%d more logic cells are over %.0f um from the nearest cluster centre" \
    [expr {[llength $far] - $listed_max}] $reach_limit]
}
if { [llength $logic] == 0 } {
  lappend failures "no placed logic cell in $database"
}

# FIGURES
lassign [expr {[llength $reaches] ? [lindex $reaches 0] : {0 -}}] largest largest_cell
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "%-34s %20s" figure value]
puts [format "%-34s %20d" clusters [dict size $clusters]]
puts [format "%-34s %20d" spares $spares]
puts [format "%-34s %20d" "spare flip-flops" [llength $flops]]
puts [format "%-34s %20d" ties $ties]
puts [format "%-34s %20d" "logic cells" [llength $logic]]
puts [format "%-34s %20d" "spare clock cells" [dict size $branch]]
puts [format "%-34s %20.1f" "spare clock cell area, um2" [expr {$branch_area / $micron2}]]
puts [format "%-34s %20.2f" "largest spread in a cluster, um" [lindex $widest 0]]
puts [format "%-34s %20s" "largest spread at" [lindex $widest 1]]
puts [format "%-34s %20.2f" "largest reach, um" $largest]
puts [format "%-34s %20s" "largest reach at" $largest_cell]
puts [format "%-34s %20.0f" "reach limit, um" $reach_limit]
puts [format "%-34s %20.1f" "spare area, um2" [expr {$spare_area / $micron2}]]
puts [format "%-34s %19.2f%%" "spare share of cell area" $spare_share]
puts [format "%-34s %20.1f" "tie area, um2" [expr {$tie_area / $micron2}]]
puts [format "%-34s %20.1f" "cell area, um2" [expr {$cell_area / $micron2}]]
dict for {port count} $clock_counts {
  puts [format "%-34s %20d" "spare flip-flops on $port" $count]
}

# VERDICT
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "SPARE CHECK FAIL: [llength $failures] [expr {[llength $failures] == 1 ? "finding" : "findings"}]"
  exit 1
}
puts [format "PASS spare check: %d clusters, %d spares, %d ties, %d logic cells, largest reach %.2f um at %s\
  (limit %.0f), spare area %.1f um2, %.2f%% of %.1f um2" [dict size $clusters] $spares $ties [llength $logic] \
  $largest $largest_cell $reach_limit [expr {$spare_area / $micron2}] $spare_share [expr {$cell_area / $micron2}]]
