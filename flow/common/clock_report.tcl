# The stage's own SDC is not read, because write_sdc names the slow library in it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# TRUNK AND LEAF NETS
# A trunk net drives only further buffers, inverters or clock gates of the tree, as the trunk
# layers script routes it, and a leaf net reaches a register or a macro. Trunk wires must lie on
# the clock layers, apart from the short stubs that reach the cell pins below them, for which
# each pin is allowed 1.5 um.
set pin_access 1.5
set low [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc is_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0 && [$net getFirstOutput] != "NULL"}]
}

# Length of the wire shapes of a net by layer, vias left out.
proc wire_by_layer { net } {
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $lengths
}

set totals [dict create trunk {} leaf {}]
set counts [dict create trunk 0 leaf 0]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set kind [expr {[is_leaf $net] ? "leaf" : "trunk"}]
  dict incr counts $kind
  set off_layers 0
  dict for {layer length} [wire_by_layer $net] {
    dict update totals $kind lengths {
      dict incr lengths $layer $length
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if { $level < $low || $level > $high } {
      incr off_layers $length
    }
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if { $kind == "trunk" && $off_layers > $pin_access * $dbu * $pins } {
    lappend failures [format "trunk net %s has %.1f um off the clock layers" [$net getName] \
      [expr {$off_layers / double($dbu)}]]
  }
}

puts "Clock wire by layer, um"
puts [format "%-6s %10s %10s" layer trunk leaf]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set trunk [expr {[dict exists $totals trunk $name] ? [dict get $totals trunk $name] : 0}]
  set leaf [expr {[dict exists $totals leaf $name] ? [dict get $totals leaf $name] : 0}]
  if { $trunk > 0 || $leaf > 0 } {
    puts [format "%-6s %10.1f %10.1f" $name [expr {$trunk / double($dbu)}] [expr {$leaf / double($dbu)}]]
  }
}
puts "[dict get $counts trunk] trunk nets, [dict get $counts leaf] leaf nets,\
  clock layers $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# INSERTION DELAY, SKEW AND SLEW
# One corner a session, named by CORNERS, with the SDC read afresh for it and the
# extracted parasitics where the stage has them.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# A hardened block's clock pin stands for its flops: its arrival plus the earliest and the
# latest insertion delay inside it, from the block's own report at this corner.
set inside {}
if { [info exists ::env(CLOCK_BLOCK_REPORT)] } {
  set report [open $::env(CLOCK_BLOCK_REPORT)]
  if { ![regexp {insertion delay ([0-9.]+) to ([0-9.]+) ps} [read $report] -> block_early block_late] } {
    utl::error FLW 954 "$::env(CLOCK_BLOCK_REPORT) gives no insertion delay."
  }
  close $report
  set inside [list $block_early $block_late]
}
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
    if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
      if { [llength $inside] == 0 } {
        utl::error FLW 955 "[get_full_name $pin] is a block's clock pin, and CLOCK_BLOCK_REPORT is not set."
      }
      foreach delay $inside {
        lappend arrivals [list [expr {$arrival + $delay}] "[get_full_name $pin] and [format %.1f $delay] ps inside"]
      }
    } else {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]}]
  puts [format "%s insertion delay %.1f to %.1f ps, mean %.1f ps, over %d clock pins, skew %.1f ps" \
    [get_name $clock] $earliest $latest $mean [llength $arrivals] $skew]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
  if { $latest > $::env(CLOCK_LATENCY_MAX) } {
    lappend failures [format "%s insertion delay %.1f ps is over %s ps" [get_name $clock] $latest \
      $::env(CLOCK_LATENCY_MAX)]
  }
  if { $skew > $::env(CLOCK_SKEW_MAX) } {
    lappend failures [format "%s skew %.1f ps is over %s ps" [get_name $clock] $skew $::env(CLOCK_SKEW_MAX)]
  }
}

# Every pin of every clock net, register and macro clock pins included.
set worst_slew 0
set worst_slew_pin ""
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 0 } {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
puts [format "clock slew at most %.1f ps, at %s" $worst_slew $worst_slew_pin]
if { $worst_slew > $::env(CLOCK_SLEW_MAX) } {
  lappend failures [format "clock slew %.1f ps at %s is over %s ps" $worst_slew $worst_slew_pin \
    $::env(CLOCK_SLEW_MAX)]
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] clock checks failed."
}
puts "PASS clock checks"
