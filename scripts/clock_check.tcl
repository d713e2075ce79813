source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# LIMITS
# Times in ps, lengths in um.
set insertion_limit 590
set skew_limit 100
set lane_skew_limit 80
set slew_limit 50
set trunk_layers [dict create lane {M5 M6} top {M6 M7}]
set level $::env(CHECK_LEVEL)
if { $level ni {lane top} } {
  error "CHECK_LEVEL is '$level', not lane or top"
}

# CLOCK NETWORK
# Walks forward from each clock source through every cell that is not a register, so buffers,
# inverters, clock gates and muxes all count as tree cells. A register or SRAM clock pin ends a
# branch as a sink. A register reached at another pin takes the clock as data and ends the
# branch too. Instances of the masters in stop end a branch without being sinks (the lanes as
# seen from the top's own database). The result holds the sinks with their inversion, every
# pin of the tree, and the kind of each clock net.
proc has_register_clock { instance } {
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin is_register_clock] } {
      return 1
    }
  }
  return 0
}

proc clock_network { clock stop } {
  set sinks [dict create]
  set tree_pins [dict create]
  set nets [dict create]
  set as_data {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list [net_of $source] 0]
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    if { [llength $net] == 0 } {
      continue
    }
    set net_name [get_full_name $net]
    if { [dict exists $nets $net_name] } {
      continue
    }
    set kind trunk
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      set instance [$pin instance]
      if { $instance == "NULL" || [get_property $instance ref_name] in $stop } {
        continue
      }

      # A pin of a hierarchical instance leads to the net of the same name inside it.
      set library_cell [get_lib_cells -quiet -of_objects $instance]
      if { [llength $library_cell] == 0 } {
        if { [get_property $pin direction] == "input" } {
          lappend queue [list [get_nets -quiet [exact $name]] $inverted]
        }
        continue
      }
      if { [get_property $pin direction] == "output" } {
        dict set tree_pins $name $pin
        continue
      }
      if { [get_property $pin is_register_clock] } {
        dict set sinks $name [list $pin $inverted]
        dict set tree_pins $name $pin
        set kind leaf
        continue
      }
      if { [has_register_clock $instance] } {
        lappend as_data $name
        continue
      }
      dict set tree_pins $name $pin
      set flip [get_property $library_cell is_inverter]
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend queue [list [get_nets -quiet -of_objects $output] [expr {$inverted ^ $flip}]]
      }
    }
    dict set nets $net_name $kind
  }
  return [list $sinks $tree_pins $nets $as_data]
}

# SESSION
# One mode and corner on the flat design: insertion delay, skew and slew.
if { [info exists ::env(CHECK_SESSION)] } {
  lassign $::env(CHECK_SESSION) mode corner
  set lanes [read_flat_design $mode $corner]
  set edge_triggered [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set edge_triggered [get_full_name $pin] 1
  }

  set result [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [clock_network $clock {}] sinks tree_pins nets as_data

    # Both SDCs give their clocks the default waveform, rising at 0.
    set rise 0.0
    set fall [expr {[get_property $clock period] / 2.0}]

    # Insertion delay of the rising edge at each edge-triggered sink
    set arrivals {}
    dict for {name entry} $sinks {
      lassign $entry pin inverted
      if { ![dict exists $edge_triggered $name] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
        error "no arrival at $name"
      }
      lappend arrivals [list [expr {$arrival - ($inverted ? $fall : $rise)}] $name]
    }
    if { [llength $arrivals] == 0 } {
      error "clock $clock_name reaches no flip-flop or SRAM"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set figures [dict create sinks [llength $arrivals] \
      earliest [lindex $arrivals 0] latest [lindex $arrivals end] \
      tree_pins [dict size $tree_pins] as_data $as_data]

    # Skew within each lane
    foreach lane $lanes {
      set inside [lsearch -all -inline -glob -index 1 $arrivals "$lane/*"]
      if { [llength $inside] > 0 } {
        dict set figures lanes $lane [list [lindex $inside 0] [lindex $inside end]]
      }
    }

    # Slew at every pin of the tree
    set worst [list 0 ""]
    set over {}
    dict for {name pin} $tree_pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if { $slew > [lindex $worst 0] } {
        set worst [list $slew $name]
      }
      if { $slew > $::slew_limit } {
        lappend over [list $slew $name]
      }
    }
    dict set figures slew $worst
    dict set figures slew_over [lrange [lsort -real -decreasing -index 0 $over] 0 9]
    dict set figures slew_over_count [llength $over]
    dict set result $clock_name $figures
  }
  write_session_result $result
  exit 0
}

# TRUNK WIRES
# Read from the level's own routed database. Trunk nets are the clock nets that drive no sink
# directly. A wire of a trunk net off the allowed layers fails, except a pin access stub: a
# shape of at most stub_length that comes within access_reach of one of the net's own pins.
set access_reach 0.5
set stub_length 2.0
set failures {}

set database [require_file $::env(CHECK_DB)]
if { [file extension $database] == ".def" } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef [require_file $lef]
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($access_reach * $dbu)}]
set stub [expr {round($stub_length * $dbu)}]

read_corner_libraries SS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc [require_file $::env(CHECK_SDC)]

set stop {}
foreach master [[$block getDataBase] getLibs] {
  foreach cell [$master getMasters] {
    if { [$cell isBlock] && ![string match fakeram* [$cell getName]] } {
      lappend stop [$cell getName]
    }
  }
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin { shape boxes reach } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { [$shape xMin] <= $x2 + $reach && [$shape xMax] >= $x1 - $reach &&
         [$shape yMin] <= $y2 + $reach && [$shape yMax] >= $y1 - $reach } {
      return 1
    }
  }
  return 0
}

set allowed [dict get $trunk_layers $level]
set lengths [dict create]
set trunk_nets 0
set leaf_nets 0
set stubs 0
foreach clock [all_clocks] {
  lassign [clock_network $clock $stop] sinks tree_pins nets as_data
  dict for {name kind} $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      lappend failures "clock net $name is not in the database"
      continue
    }
    if { $kind == "trunk" } {
      incr trunk_nets
    } else {
      incr leaf_nets
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      if { $kind == "trunk" && [$net getITermCount] + [$net getBTermCount] > 1 } {
        lappend failures "trunk net $name has no routing"
      }
      continue
    }
    set boxes [pin_boxes $net]
    set stray 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set wide [expr {min([$shape getDX], [$shape getDY])}]
        dict update lengths $layer layer_lengths {
          dict incr layer_lengths $kind [expr {$long - $wide}]
        }
        if { $kind == "trunk" && $layer ni $allowed } {
          if { $long - $wide > $stub || ![near_pin $shape $boxes $reach] } {
            incr stray [expr {$long - $wide}]
          } else {
            incr stubs [expr {$long - $wide}]
          }
        }
      }
    }
    if { $stray > 0 } {
      lappend failures [format "trunk net %s has %.2f um on layers outside %s" $name \
        [expr {$stray / double($dbu)}] [join $allowed -]]
    }
  }
}

puts "Clock wire by layer in the $level, um (trunk layers [join $allowed -])"
puts [format "%-6s %10s %10s" layer trunk leaf]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if { [dict exists $lengths $name] } {
    set trunk 0
    set leaf 0
    dict with lengths $name {}
    puts [format "%-6s %10.1f %10.1f" $name [expr {$trunk / double($dbu)}] [expr {$leaf / double($dbu)}]]
  }
}
puts "$trunk_nets trunk nets, $leaf_nets leaf nets"
puts [format "Trunk wire off %s in pin access stubs: %.1f um" [join $allowed -] [expr {$stubs / double($dbu)}]]
if { $trunk_nets == 0 } {
  lappend failures "no trunk net found"
}

# INSERTION DELAY, SKEW AND SLEW
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "SS FF TT"}]
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}
lassign [run_sessions [file normalize [info script]] $sessions] results session_failures
lappend failures {*}$session_failures

puts ""
puts [format "%-6s %-6s %-11s %7s %11s %11s %9s %12s %9s" mode corner clock sinks \
  earliest_ps latest_ps skew_ps lane_skew_ps slew_ps]
foreach session $sessions {
  lassign $session mode corner
  if { ![dict exists $results ${mode}_$corner] } {
    continue
  }
  dict for {clock figures} [dict get $results ${mode}_$corner] {
    set where "$mode $corner $clock"
    lassign [dict get $figures earliest] earliest earliest_pin
    lassign [dict get $figures latest] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set lane_skew 0
    if { [dict exists $figures lanes] } {
      dict for {lane span} [dict get $figures lanes] {
        set spread [expr {[lindex $span 1 0] - [lindex $span 0 0]}]
        set lane_skew [expr {max($lane_skew, $spread)}]
        if { $spread > $lane_skew_limit } {
          lappend failures [format "%s skew in %s %.1f ps over %d" $where $lane $spread $lane_skew_limit]
        }
      }
    } elseif { $level == "lane" } {
      set lane_skew $skew
      if { $skew > $lane_skew_limit } {
        lappend failures [format "%s lane skew %.1f ps over %d" $where $skew $lane_skew_limit]
      }
    }
    lassign [dict get $figures slew] slew slew_pin
    puts [format "%-6s %-6s %-11s %7d %11.1f %11.1f %9.1f %12.1f %9.1f" $mode $corner $clock \
      [dict get $figures sinks] $earliest $latest $skew $lane_skew $slew]

    if { $corner == "SS" && $latest > $insertion_limit } {
      lappend failures [format "%s insertion %.1f ps over %d at %s" $where $latest $insertion_limit $latest_pin]
    }
    if { $skew > $skew_limit } {
      lappend failures [format "%s skew %.1f ps over %d (%s to %s)" $where $skew $skew_limit \
        $earliest_pin $latest_pin]
    }
    foreach entry [dict get $figures slew_over] {
      lassign $entry value pin
      lappend failures [format "%s slew %.1f ps over %d at %s" $where $value $slew_limit $pin]
    }
    set hidden [expr {[dict get $figures slew_over_count] - [llength [dict get $figures slew_over]]}]
    if { $hidden > 0 } {
      lappend failures "$where slew over $slew_limit ps at $hidden more pins"
    }
    foreach pin [dict get $figures as_data] {
      puts "note: $where reaches $pin as data"
    }
  }
}

# VERDICT
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "CLOCK CHECK FAIL: [join $failures {; }]"
  exit 1
}
puts "CLOCK CHECK PASS"
