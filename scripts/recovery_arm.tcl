# INPUTS
# RECOVERY_ARM_RUNS lists label, global-route database and route guide of each run; the outputs go
# to RECOVERY_WORK.
foreach variable {RECOVERY_ARM_RUNS RECOVERY_WORK} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
set work $::env(RECOVERY_WORK)
set runs $::env(RECOVERY_ARM_RUNS)
if { [llength $runs] == 0 || [llength $runs] % 3 != 0 } {
  error "RECOVERY_ARM_RUNS is not a list of label, database and guide"
}

proc require_file { path } {
  if { ![file exists $path] } {
    error "$path is missing"
  }
  return $path
}

proc strip_index { name } {
  regsub {(\\?\[\d+\\?\])+$} $name {} name
  return $name
}

# NET KIND
# A net counts by the pins at the ends of its buffer tree: the walk goes through buffers and
# inverters both ways and stops at other cells, lanes, SRAMs and ports.
proc walked { instance } {
  if { [regexp {^(clkbuf_|clock_|sram_clock_)} [$instance getName]] } {
    return 0
  }
  return [regexp {^(BUF|HB|INV|CKINV)} [[$instance getMaster] getName]]
}

proc tree_ends { net } {
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  set ends {}
  set ports {}
  while { [llength $queue] > 0 && [dict size $seen] < 5000 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set instance [$iterm getInst]
      if { ![walked $instance] } {
        lappend ends $iterm
        continue
      }
      foreach other [$instance getITerms] {
        set next [$other getNet]
        if { $next == "NULL" || [$next getSigType] in {POWER GROUND} || [dict exists $seen [$next getName]] } {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $ends $ports]
}

proc net_kind { net } {
  set name [$net getName]
  if { [$net getSigType] == "CLOCK" || [regexp {^(clknet_|clk_|clock_|sram_clock)} $name] } {
    return [list clock [regsub {_\d+(_\d+)*} $name {}]]
  }
  lassign [tree_ends $net] ends ports
  set lane ""
  set register ""
  set kinds {}
  set loads 0
  set scan_loads 0
  set reset_loads 0
  foreach iterm $ends {
    set pin [[$iterm getMTerm] getName]
    set instance [[$iterm getInst] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] } {
      if { [regsub {\$_[A-Z0-9_]+$} $instance {} stem] } {
        set register [strip_index $stem]
      }
    } else {
      incr loads
      if { $pin in {SI SE} || [regexp {^(scan_in|scan_en|test_mode)} $pin] } {
        incr scan_loads
      }
      if { $pin in {RESETN SETN} || [regexp {^rst} $pin] } {
        incr reset_loads
      }
    }
    if { $master == "tlsrx_lane" && $lane == "" } {
      set lane $instance/[strip_index $pin]
    }
    if { [string match u_ahb.* $instance] } {
      lappend kinds ahb
    }
    if { [string match u_resync.* $instance] } {
      lappend kinds resync
    }
  }
  # Scan and reset nets are those whose loads are all scan or all reset pins.
  if { $loads > 0 && $scan_loads == $loads } {
    lappend kinds scan
  }
  if { $loads > 0 && $reset_loads == $loads } {
    lappend kinds reset
  }
  set port ""
  foreach name_of_port $ports {
    set port [strip_index $name_of_port]
    if { [regexp {^(scan_|test_mode)} $port] } {
      lappend kinds scan
    } elseif { [regexp {^(rst|reset)} $port] } {
      lappend kinds reset
    } elseif { [regexp {^h[a-z]+$} $port] } {
      lappend kinds ahb
    } elseif { [regexp {^rsync_} $port] } {
      lappend kinds resync
    }
  }
  set label [expr {$lane != "" ? $lane : $port != "" ? $port : $register != "" ? $register : \
    [regexp {(^|\.)_\d+_$|^net\d+$} $name] ? "(tool-named, no lane, port or register)" : [strip_index $name]}]
  foreach kind {scan reset} {
    if { $kind in $kinds } {
      return [list $kind $label]
    }
  }
  if { $lane != "" } {
    return [list "lane pins" $label]
  }
  foreach kind {ahb resync} {
    if { $kind in $kinds } {
      return [list $kind $label]
    }
  }
  return [list other $label]
}

# SESSION
# The arm is the gap between the two lanes whose boxes lie in the upper half of the die, over
# the height that both lanes share. A guide counts if it overlaps the arm by any area.
if { [info exists ::env(RECOVERY_ARM_SESSION)] } {
  lassign $::env(RECOVERY_ARM_SESSION) label database guide
  read_db [require_file $database]
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set north {}
  foreach instance [$block getInsts] {
    if { [[$instance getMaster] getName] == "tlsrx_lane" && [[$instance getBBox] yMin] >= $middle } {
      lappend north [list [[$instance getBBox] xMin] $instance]
    }
  }
  if { [llength $north] != 2 } {
    error "$database has [llength $north] lanes in the upper half, not 2"
  }
  lassign [lsort -integer -index 0 $north] west east
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    error "north lanes leave no arm"
  }

  # Tracks in the arm
  set tracks {}
  foreach layer [[$block getTech] getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      continue
    }
    set direction [$layer getDirection]
    set count 0
    if { $direction == "VERTICAL" } {
      foreach x [$grid getGridX] {
        if { $x >= $x0 && $x <= $x1 } {
          incr count
        }
      }
    } else {
      foreach y [$grid getGridY] {
        if { $y >= $y0 && $y <= $y1 } {
          incr count
        }
      }
    }
    dict set tracks [$layer getName] [list $direction $count]
  }

  # Guides in the arm
  set gcells [$block getGCellGrid]
  if { $gcells == "NULL" || [llength [$gcells getGridY]] < 2 } {
    error "$database has no gcell grid"
  }
  set step [expr {[lindex [$gcells getGridY] 1] - [lindex [$gcells getGridY] 0]}]
  set stream [open [require_file $guide]]
  set layer_nets {}
  set run_nets {}
  set through {}
  set rows {}
  set arm_nets {}
  set net ""
  set parsed 0
  while { [gets $stream line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 5 } {
      lassign $fields gx0 gy0 gx1 gy1 layer
      incr parsed
      if { $gx1 <= $x0 || $gx0 >= $x1 || $gy1 <= $y0 || $gy0 >= $y1 } {
        continue
      }
      dict set arm_nets $net 1
      dict set layer_nets $layer $net 1
      # Runs along the arm on vertical layers, guides taller than one gcell, count per row for the
      # worst cut; the one-gcell guides of pin access would swamp them.
      if { [dict exists $tracks $layer] && [lindex [dict get $tracks $layer] 0] == "VERTICAL" \
          && $gy1 - $gy0 > $step } {
        dict set through $net 1
        dict set run_nets $layer $net 1
        for {set y [expr {max($gy0, $y0)}]} {$y < min($gy1, $y1)} {incr y $step} {
          dict set rows $layer [expr {$y / $step}] $net 1
        }
      }
    } elseif { [llength $fields] == 1 && $fields ni {( )} } {
      set net [lindex $fields 0]
    } elseif { [llength $fields] > 1 } {
      error "$guide: unparsed line '$line'"
    }
  }
  close $stream
  if { $parsed == 0 } {
    error "$guide holds no guide"
  }

  set stream [open $::env(RECOVERY_ARM_FILE).part w]
  puts $stream [list arm [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$x1 / $scale}] [expr {$y1 / $scale}] \
    [[lindex $west 1] getName] [[lindex $east 1] getName]]
  dict for {layer entry} $tracks {
    lassign $entry direction count
    set nets [expr {[dict exists $layer_nets $layer] ? [dict size [dict get $layer_nets $layer]] : 0}]
    set runs [expr {[dict exists $run_nets $layer] ? [dict size [dict get $run_nets $layer]] : 0}]
    set worst 0
    if { [dict exists $rows $layer] } {
      dict for {row members} [dict get $rows $layer] {
        set worst [expr {max($worst, [dict size $members])}]
      }
    }
    puts $stream [list layer $layer $direction $count $nets $runs $worst]
  }
  foreach name [dict keys $arm_nets] {
    set object [$block findNet $name]
    if { $object == "NULL" } {
      error "guide net $name is not in $database"
    }
    puts $stream [list net $name [dict exists $through $name] {*}[net_kind $object]]
  }
  close $stream
  file rename -force $::env(RECOVERY_ARM_FILE).part $::env(RECOVERY_ARM_FILE)
  exit 0
}

# RUNS
set report [open $work/recovery_arm.txt w]
foreach {label database guide} $runs {
  set result $work/recovery_arm_$label.txt
  file delete -force $result
  set ::env(RECOVERY_ARM_SESSION) [list $label [require_file $database] [require_file $guide]]
  set ::env(RECOVERY_ARM_FILE) $result
  exec [info nameofexecutable] -exit -no_init -threads 1 [info script] > $work/recovery_arm_$label.log 2>@1
  if { ![file exists $result] } {
    error "session $label wrote no result, see $work/recovery_arm_$label.log"
  }

  set stream [open $result]
  set kinds {}
  set buses {}
  set layers {}
  set total 0
  while { [gets $stream line] >= 0 } {
    switch [lindex $line 0] {
      arm { lassign $line - ax0 ay0 ax1 ay1 west east }
      layer { lappend layers [lrange $line 1 end] }
      net {
        lassign $line - name runs kind bus
        dict incr kinds [list $kind $runs]
        dict incr buses [list $kind $bus $runs]
        incr total
      }
      default { error "$result: unparsed line '$line'" }
    }
  }
  close $stream

  puts $report "Run $label: $guide"
  puts $report [format "Arm between %s and %s: x %.3f to %.3f um (%.3f um), y %.3f to %.3f um" \
    $west $east $ax0 $ax1 [expr {$ax1 - $ax0}] $ay0 $ay1]
  puts $report "Nets with a guide in the arm: $total"
  puts $report [format "\n%-6s %-11s %8s %6s %6s %10s" layer direction tracks nets runs worst_cut]
  foreach entry $layers {
    lassign $entry layer direction count nets runs worst
    if { $direction == "VERTICAL" } {
      puts $report [format "%-6s %-11s %8d %6d %6d %10d" $layer $direction $count $nets $runs $worst]
    } else {
      puts $report [format "%-6s %-11s %8d %6d %6s %10s" $layer $direction $count $nets - -]
    }
  }
  puts $report "(tracks: of a vertical layer those inside the arm's width, of a horizontal one those"
  puts $report "crossing its height; nets: any guide on the layer in the arm; runs: nets with a guide"
  puts $report "taller than one gcell; worst_cut: most such runs across one gcell row)"
  puts $report [format "\n%-12s %8s %8s" kind all_nets runs]
  set names {}
  dict for {key count} $kinds {
    dict set names [lindex $key 0] 1
  }
  foreach kind [lsort [dict keys $names]] {
    set all 0
    set along 0
    foreach runs {0 1} {
      if { [dict exists $kinds [list $kind $runs]] } {
        set all [expr {$all + [dict get $kinds [list $kind $runs]]}]
        if { $runs } {
          set along [dict get $kinds [list $kind $runs]]
        }
      }
    }
    puts $report [format "%-12s %8d %8d" $kind $all $along]
  }
  puts $report [format "\nBuses of the runs along the arm\n%-12s %-48s %6s" kind bus nets]
  set order {}
  dict for {key count} $buses {
    lassign $key kind bus runs
    if { $runs } {
      lappend order [list $kind $bus $count]
    }
  }
  foreach entry [lrange [lsort -integer -decreasing -index 2 $order] 0 39] {
    puts $report [format "%-12s %-48s %6d" {*}$entry]
  }
  puts $report ""
}
close $report
puts "wrote $work/recovery_arm.txt"
