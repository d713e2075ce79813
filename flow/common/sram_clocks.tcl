set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK BUFFERS
# An SRAM clock pin loads about as much as fifty flops and sits at a corner of the macro, up
# to 90 um from the nearest logic. Hung on a leaf of the register tree it made that leaf late,
# and balanced by the tree builder it made the whole tree later. Each SRAM gets a chain of
# buffers of its own instead, from the tree net that brings its pin nearest the registers'
# median arrival. The links of a chain are short enough to keep the clock slew limit.
proc median_register_arrival { port } {
  set arrivals {}
  foreach clock [all_clocks] {
    if { $port in [lmap source [get_property $clock sources] { get_full_name $source }] } {
      set registers [all_registers -clock $clock -edge_triggered]
    }
  }
  foreach pin [get_pins -of_objects $registers -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > -1e6 } {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc pin_slew { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] slew_max_rise]
}

# A net of the free-running tree: buffers and inverters alone lie between it and a port.
proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 1
}

# The clock port behind a net, through buffers, inverters and clock gates, or nothing.
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nets of the free-running tree of one clock port that feed further tree buffers, each with
# its driver's arrival. A gated branch would stop the SRAM's clock with its gate, and a net of
# another clock's tree would clock it wrongly (one SRAM took clk_fabric before this check).
# Nets driven by kept buffers (a hand-built trunk, its delay chains, other SRAMs' chains) are
# left alone, since their loads set the balance of what they already drive.
proc feeding_nets { port } {
  set feeds {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" || ![ungated $net] } {
      continue
    }
    if { [[[$net getFirstOutput] getInst] isDoNotTouch] || [clock_port $net] != $port } {
      continue
    }
    set feeds_buffers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set feeds_buffers 1
      }
    }
    if { $feeds_buffers } {
      set driver [$net getFirstOutput]
      lappend feeds [list $net [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]]
    }
  }
  return $feeds
}

# Distance and place of the pin of a net nearest to a point, where a branch would join it.
proc nearest_pin { net x y } {
  set nearest [list 1e12 0 0]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if { $found && $distance < [lindex $nearest 0] } {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

# Buffers needed for a path of this many database units: one at the feed and one at the
# end of each link.
proc chain_length { length } {
  set link [expr {$::env(SRAM_CLOCK_LINK) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {max(1, int(ceil($length / double($link)))) + 1}]
}

# Builds a chain from the feed net to the SRAM clock pin, with buffers spread evenly along
# the path that runs across to the pin's column and then along it: the first at the feed,
# the last beside the pin. Returns the buffers in order, or nothing where a buffer would
# stand on a macro.
proc build_chain { sram index feed_net feed_x feed_y pin_x pin_y end_x } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set across [expr {abs($end_x - $feed_x)}]
  set length [expr {$across + abs($pin_y - $feed_y)}]
  set count [chain_length $length]
  set places {}
  for { set step 0 } { $step < $count } { incr step } {
    set way [expr {$length * $step / double($count - 1)}]
    if { $count == 1 || $step == $count - 1 } {
      set x $end_x
      set y $pin_y
    } elseif { $way <= $across } {
      set x [expr {$feed_x + ($end_x > $feed_x ? $way : -$way)}]
      set y $feed_y
    } else {
      set x $end_x
      set y [expr {$feed_y + ($pin_y > $feed_y ? 1 : -1) * ($way - $across)}]
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [[$inst getMaster] isBlock] && $x > [$box xMin] && $x < [$box xMax] &&
           $y > [$box yMin] && $y < [$box yMax] } {
        return {}
      }
    }
    lappend places [list [expr {round($x)}] [expr {round($y) - round($y) % $row_height}]]
  }
  set chain {}
  set net $feed_net
  foreach place $places {
    set buffer [odb::dbInst_create $block $master "sram_clock_${index}_[llength $chain]"]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  [$sram findITerm clk] connect $net
  return $chain
}

proc remove_chain { sram chain } {
  [$sram findITerm clk] disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set candidate_count 30
set slew_limit 45.0

set index 0
set targets [dict create]
foreach entry $::sram_clocks {
  lassign $entry sram root
  set port [clock_port [$block findNet $root]]
  if { $port == "" } {
    utl::error FLW 945 "The clock of [$sram getName] comes from no port."
  }
  set feeds [feeding_nets $port]
  set target [median_register_arrival $port]
  dict set targets [$sram getName] $target
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set end_x [expr {[$box xMin] - 3 * $dbu - [[[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] getWidth]}]
  } else {
    set end_x [expr {[$box xMax] + 3 * $dbu}]
  }

  # Try the nearest feeds whose chains would come within 90 ps of the target, at about
  # 30 ps a buffer, and keep the closest match in time whose slews stay under the limit.
  # Half of them are the nearest, the other half those whose estimate comes closest.
  set candidates {}
  foreach feed $feeds {
    lassign $feed feed_net arrival
    set nearest [nearest_pin $feed_net $end_x $pin_y]
    set estimate [expr {$arrival + 30 * [chain_length [lindex $nearest 0]]}]
    if { abs($estimate - $target) < 90 } {
      lappend candidates [list $feed_net {*}$nearest [expr {abs($estimate - $target)}]]
    }
  }
  set half [expr {$candidate_count / 2}]
  set nearest_first [lrange [lsort -real -index 1 $candidates] 0 [expr {$half - 1}]]
  set closest_first [lrange [lsort -real -index 4 $candidates] 0 [expr {$half - 1}]]
  set candidates [lsort -unique -index 0 [concat $nearest_first $closest_first]]
  set best {}
  set best_error 1e12
  foreach candidate $candidates {
    lassign $candidate feed_net distance feed_x feed_y
    set chain [build_chain $sram $index $feed_net $feed_x $feed_y $pin_x $pin_y $end_x]
    if { [llength $chain] == 0 } {
      continue
    }
    estimate_parasitics -placement
    set slew [pin_slew $sram clk]
    foreach buffer $chain {
      set slew [expr {max($slew, [pin_slew $buffer A])}]
    }
    set error [expr {abs([pin_arrival $sram clk] - $target)}]
    if { $slew <= $slew_limit && $error < $best_error } {
      set best $candidate
      set best_error $error
    }
    remove_chain $sram $chain
  }
  if { [llength $best] == 0 } {
    utl::error FLW 942 "No clock tree net can feed [$sram getName] within the slew limit."
  }
  lassign $best feed_net distance feed_x feed_y
  set chain [build_chain $sram $index $feed_net $feed_x $feed_y $pin_x $pin_y $end_x]
  utl::info FLW 944 "[$sram getName] takes its clock from [$feed_net getName] over [llength $chain] buffers."
  foreach buffer $chain {
    set_dont_touch [get_cells [$buffer getName]]
  }
  incr index
}
detailed_placement
estimate_parasitics -placement
foreach entry $::sram_clocks {
  set sram [lindex $entry 0]
  utl::info FLW 943 [format "%s clock arrives at %.1f with a slew of %.1f, registers' median %.1f." \
    [$sram getName] [pin_arrival $sram clk] [pin_slew $sram clk] [dict get $targets [$sram getName]]]
}
