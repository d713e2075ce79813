source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) != "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] trunk_layers.tcl]
set block [ord::get_db_block]

# EXTRACTED WIRES AND CONSTRAINTS
# The constraints come after the extraction, because the port delays count from the mean clock
# arrival at the registers, which the constraints measure as they are read.
set spef $::env(RESULTS_DIR)/eco.spef
define_process_corner -ext_model_index 0 X
proc extract_wires { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
  file delete $::spef
}
extract_wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# SLEW ON CONSTANT NETS
# The timer here stops transitions at the nets that case analysis holds constant, the scan enable
# and test mode trees, while the sign-off's timer carries them through: top-8's first sign-off
# found 97 ps on a test mode net that this session read as 33 ps. Slew and load are therefore
# judged and repaired with the case analysis lifted, which changes no timing path.
set case_ports [get_ports -quiet {scan_en test_mode}]
proc without_case_analysis { script } {
  unset_case_analysis $::case_ports
  set result [uplevel 1 $script]
  set_case_analysis [expr {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE == "shift"}] $::case_ports
  return $result
}

proc report_violations { when } {
  set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [without_case_analysis { sta::max_slew_violation_count }] \
    [without_case_analysis { sta::max_capacitance_violation_count }]]
  utl::info FLW 970 [format "%s: setup %.1f ps (TNS %.0f ps), hold %.1f ps, %d slew and %d load violations." \
    $when {*}$figures]
  return $figures
}
lassign [report_violations "Before the ECO"] setup tns hold slews loads

proc write_result { } {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# DELAY CELLS ON LONG NETS
# The layout tool's timer gives an HB delay cell no output slew, so the flow's hold repair can leave
# one on a long net: on top-7 an HB1xp67 drove 62 um, which sign-off read at 224 ps. Each HB cell
# that drives more than 10 um of wire becomes a BUFx2 of its flavour, and the repairs below use no HB
# cell. The hold passes at the end of a round put their delay cells right at the pin they pad.
proc long_net_delay_cells { } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match HB* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net != "NULL" && [$net getWire] != "NULL"
         && [[$net getWire] getLength] > 10 * [$block getDbUnitsPerMicron] } {
      lappend found $inst
    }
  }
  return $found
}
set_dont_use [get_lib_cells */HB*]

# Whether a mode has anything left to repair. The flow times func alone; shift only adds hold
# checks, on the chains' links and on the reset pins, which it times as inputs.
proc mode_clean { mode } {
  lassign [report_violations "In $mode"] setup tns hold slews loads
  if { $mode == "shift" } {
    return [expr {$hold >= 0}]
  }
  return [expr {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0 && [llength [long_net_delay_cells]] == 0}]
}

# STATE BEFORE THE EDITS
# Master, place and orientation of each cell, and the pins of each net, to find what moved.
proc cell_state { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

# ROUNDS
# Each round repairs on extracted wires, routes what changed and extracts again, since new buffers
# and detours change the wires that the repairs were judged on. Rounds stop once nothing misses.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
foreach eco_mode {func shift} {
  if { $eco_mode == "shift" } {
    # SHIFT MODE
    # The func constraints go with the result. set_mode then renames the session's one mode, which
    # drops them, and the shift constraints are read in their place.
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    set ::SIGNOFF_MODE shift
    set_mode shift
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    if { [mode_clean $eco_mode] } {
      break
    }
    remove_fillers
    set cells_before [cell_state]
    set pins_before [net_pins]

    set swapped 0
    foreach inst [expr {$eco_mode == "func" ? [long_net_delay_cells] : {}}] {
      regexp {(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> flavor
      # The flow's repairs mark their buffers dont_touch, delay cells among them.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster BUFx2$flavor]
      $inst setDoNotTouch $held
      incr swapped
    }
    utl::info FLW 977 "$swapped delay cells on long nets became buffers."

    # REPAIR
    # The repairs time changed nets by the placement estimate and the others by their extraction.
    # They keep the logic, and size no cell down, so that as few wires as possible are redone.
    global_route -start_incremental
    # Margins are smaller than the flow's: the repair reads extracted wires here, and a routed
    # database should change only where it misses.
    # In shift only the asynchronous and scan inputs are padded, further below. Both of the flow's
    # corners carry the slow constraints, and there a shift hold repair padded functional inputs
    # that func then missed by 120 ps (top-8 trial), where at FF only the reset synchronizers miss.
    if { $eco_mode == "func" } {
      without_case_analysis { repair_design -slew_margin 10 }
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down
      repair_timing -hold -hold_margin 0
    }

    # CLOCK SLEW
    # The tree builder's estimate leaves a few clock nets within a picosecond or two of the limit
    # once they are routed, and repair_design leaves clock nets alone. The driver of each clock net
    # that comes within 2 ps of the limit gets the next larger buffer of its kind, trunk buffers
    # aside.
    if { $eco_mode == "func" } {
      set clock_slew_target [expr {$::env(CLOCK_SLEW_MAX) - 2.0}]
      set stronger {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
      set upsized 0
      foreach net [$block getNets] {
        if { [$net getSigType] != "CLOCK" } {
          continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if { $pin != "" } {
              set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
          }
        }
        set driver [$net getFirstOutput]
        if { $worst <= $clock_slew_target || $driver == "NULL" } {
          continue
        }
        set inst [$driver getInst]
        if { [$inst isDoNotTouch] || ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavor] } {
          continue
        }
        set next [lsearch -exact $stronger $size]
        if { $next < 0 || $next == [llength $stronger] - 1 } {
          continue
        }
        set master [[ord::get_db] findMaster [lindex $stronger [expr {$next + 1}]]$flavor]
        if { $master == "NULL" } {
          continue
        }
        utl::info FLW 975 [format "Clock net %s reaches %.1f ps: %s from %s to %s." [$net getName] $worst \
          [$inst getName] [[$inst getMaster] getName] [$master getName]]
        $inst swapMaster $master
        incr upsized
      }
      utl::info FLW 976 "$upsized clock drivers upsized."
    }

    # HOLD LEFT OVER
    # Hold repair can leave a few ends short. Each gets a delay cell right in front of its pin,
    # for as long as that gains and setup keeps its slack.
    set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
    for { set pass 0 } { $pass < 4 && [worst_slack -min] < 0 } { incr pass } {
      set added 0
      foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if { $inst == "NULL" || [get_property $pin slack_max] < 50 } {
          continue
        }
        if { $eco_mode == "shift" && ![regexp {/(RESETN|SETN|SI)$} [get_full_name $pin]] } {
          continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [get_name $hold_cell] -load_pins [get_full_name $pin] \
          -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name eco_hold -net_name eco_hold_net
        incr added
      }
      utl::info FLW 972 "Hold pass $pass: $added delay cells in front of ends that miss."
      if { $added == 0 } {
        break
      }
    }

    # LEGAL PLACES
    # Cells that neither changed nor were added are locked, so that legalization moves only the
    # new and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $cells_before $name] && [$inst getPlacementStatus] == "PLACED"
           && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement

    # WIRES TO REDO
    # A net loses its wires where its pins changed or one of its cells was added, resized or moved.
    set cells_after [cell_state]
    set pins_after [net_pins]
    set touched [dict create]
    dict for {name state} $cells_after {
      if { [dict exists $cells_before $name] && [dict get $cells_before $name] == $state } {
        continue
      }
      foreach iterm [[$block findInst $name] getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    dict for {name pins} $pins_after {
      if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
        dict set touched $name 1
      }
    }
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 973 "[dict size $touched] nets to route again."

    # ROUTE
    # The flow's limit on router iterations holds here too: near the foot of the vertical arm an ECO
    # route kept three violations for twenty minutes. What is left is reported and fails the export.
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
      lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args

    set violations 0
    if { [file exists $::env(REPORTS_DIR)/eco_route_drc.rpt] } {
      set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
      set violations [regexp -all -line {^violation type} [read $report]]
      close $report
    }
    if { $violations > 0 } {
      write_db $::env(RESULTS_DIR)/6_1_fill_failed.odb
      utl::error FLW 974 "The ECO route left $violations violations; see eco_route_drc.rpt and 6_1_fill_failed.odb."
    }

    # FILL
    # Each round ends on the filled database, which is what the next round or the result reads.
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract_wires
    report_violations "After $eco_mode round $round"
  }
}

# TRUNK WIRES OFF THEIR LAYERS
# The detailed router can leave a short jog of a trunk net below the trunk layers, away from the
# net's pins: on top-24, 0.19 um of M5 on a tree net between two M6 tracks, 1.35 um from the pins of
# two load buffers stacked in neighbouring rows. The clock check allows such a wire only as a pin
# access stub, at most 2 um long and within 0.5 um of one of the net's own pins, and that rule is
# applied here too. Routed again alone, the net took the same jog (top-26), since the router's way
# into the two pins set it. So the load whose pin lies nearest the stray wire moves 2 um along its
# row, away from the other pins there, and is legalized with every other cell locked; the nets on
# its pins lose their wires and are routed again. A net still off its layers after three tries is
# reported and left to the clock check.
proc stray_trunk_nets { names layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set stub [expr {round(2.0 * $dbu)}]
  set stray {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set off 0
    set at {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] || [[$shape getTechLayer] getName] in $layers } {
          continue
        }
        set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        set near 0
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if { [$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1 } {
            set near 1
            break
          }
        }
        if { $long > $stub || !$near } {
          incr off $long
          set at [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
    }
    if { $off > 0 } {
      utl::info FLW 997 [format "Trunk net %s has %.2f um off %s at (%.2f, %.2f)." $name [expr {$off / double($dbu)}] \
        [join $layers -] {*}[lmap value $at { expr {$value / double($dbu)} }]]
      lappend stray [list $name {*}$at]
    }
  }
  return $stray
}

# The load of the net whose pin is nearest the stray wire, and the side away from the net's other
# pins.
proc stray_load_move { name x y } {
  set block [ord::get_db_block]
  set best {}
  set best_distance inf
  set centre_x 0
  set count 0
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr centre_x $pin_x
    incr count
    if { ![$iterm isInputSignal] } {
      continue
    }
    set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [$iterm getInst]
    }
  }
  lassign [$best getLocation] inst_x inst_y
  set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set side [expr {$inst_x >= $centre_x / $count ? 1 : -1}]
  return [list $best [expr {$inst_x + $side * $step}] $inst_y]
}

for { set try 1 } { $try <= 3 } { incr try } {
  set stray [stray_trunk_nets $trunk_nets $trunk_layer_names]
  if { [llength $stray] == 0 } {
    break
  }
  remove_fillers
  global_route -start_incremental
  set redo [dict create]
  foreach entry $stray {
    dict set redo [lindex $entry 0] 1
  }
  if { $try > 1 } {
    set locked {}
    set moved {}
    foreach entry $stray {
      lassign [stray_load_move {*}$entry] inst x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      lappend moved $inst
      utl::info FLW 998 "[$inst getName] moved 2 um off the stray wire of [lindex $entry 0]."
    }
    foreach inst [$block getInsts] {
      if { $inst ni $moved && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          dict set redo [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name [dict keys $redo] {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_trunk_drc.rpt -verbose 1
  set violations 0
  if { [file exists $::env(REPORTS_DIR)/eco_trunk_drc.rpt] } {
    set report [open $::env(REPORTS_DIR)/eco_trunk_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/6_1_fill_failed.odb
    utl::error FLW 999 "Routing the trunk nets again left $violations violations; see eco_trunk_drc.rpt and 6_1_fill_failed.odb."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_wires
  report_violations "After routing [dict size $redo] nets again ($try)"
}
set stray [stray_trunk_nets $trunk_nets $trunk_layer_names]
utl::info FLW 997 "[llength $stray] trunk nets left off [join $trunk_layer_names -]."

# RESULT
write_result
report_violations "After the ECO"
