# TARGETS
set utilization_target 0.52
set utilization_tolerance 0.01
set lane_aspect 2.0
set top_aspect_max 1.1
set channel_max 12.0
set chain_max 800
set lane_top_layer M6
set top_signal_layer M7
set halo_min 2.0

set level $::env(CHECK_LEVEL)
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) == 1}]
set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# DATABASE
# A DEF is read with the LEFs in CHECK_LEFS.
if { [file extension $::env(CHECK_DB)] == ".def" } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

proc layer_number { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ROUTING LAYERS
set signal_top [expr {$level == "lane" ? $lane_top_layer : $top_signal_layer}]
set max_layer [setting MAX_ROUTING_LAYER]
if { $max_layer != "" && $max_layer != $signal_top } {
  fail "MAX_ROUTING_LAYER is $max_layer, not $signal_top"
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" && ![$net isSpecial] } {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_number $signal_top] } {
        fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" &&
           [$layer getRoutingLevel] > [layer_number $signal_top] } {
        fail "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
if { $level == "lane" } {
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_number $lane_top_layer] } {
            fail "supply [$net getName] has a wire on [[$shape getTechLayer] getName]"
            break
          }
        }
      }
    }
  }
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
if { $level == "lane" } {
  if { abs($width / $height - $lane_aspect) > 0.01 } {
    fail "lane outline [format %.2f $width] x [format %.2f $height] um is not 2:1 landscape"
  }
} elseif { max($width, $height) > $top_aspect_max * min($width, $height) } {
  fail "top outline [format %.2f $width] x [format %.2f $height] um is not near-square"
}

# UTILIZATION
# Standard cells, taps and macros over the core; fill and decap do not count.
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match DECAP* [$master getName]] } {
    continue
  }
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
set utilization [expr {double($used) / ([$core dx] * double([$core dy]))}]
puts "utilization [format %.1f [expr {100 * $utilization}]]%"
if { $level == "lane" } {
  if { $utilization > $utilization_target + $utilization_tolerance } {
    fail "utilization [format %.1f [expr {100 * $utilization}]]% is above the target of 52%"
  }
  # A routed layout (CHECK_FINAL=1) must also reach the target.
  if { $final && $utilization < $utilization_target - $utilization_tolerance } {
    fail "final utilization [format %.1f [expr {100 * $utilization}]]% is below the target of 52%"
  }
}

# MACROS
set halo_x [expr {max($halo_min, [lindex [setting MACRO_PLACE_HALO] 0])}]
set halo_y [expr {max($halo_min, [lindex [setting MACRO_PLACE_HALO] 1])}]
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set orient [$inst getOrient]
  if { [string match fakeram* [$master getName]] } {
    lappend macros $inst
    if { $orient != "R0" && $orient != "MY" } {
      fail "SRAM [$inst getName] is placed $orient, not R0 or MY"
    }
  } else {
    lappend lanes $inst
  }
}

# Keep-outs
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      fail "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}

# PIN SIDES
proc pin_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}
proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  set edge [pin_edge $bterm]
  lassign [pin_center $bterm] x y
  if { $level == "lane" } {
    if { $edge != "south" } {
      fail "lane pin $name is on the $edge edge"
    } elseif { [$bterm getSigType] == "CLOCK" || [matches $name {clk*}] } {
      if { abs($x - $middle) > 2 * $dbu } {
        fail "lane clock $name is [format %.1f [um [expr {$x - $middle}]]] um off the middle"
      }
    }
  } else {
    if { [matches $name {in_*}] && $edge != "west" } {
      fail "ingress pin $name is on the $edge edge"
    } elseif { [matches $name {out_*}] && $edge != "east" } {
      fail "egress pin $name is on the $edge edge"
    } elseif { [matches $name {h* rsync_* clk* rst* scan_* test_mode}] && $edge != "north" } {
      fail "pin $name is on the $edge edge, not the north"
    }
  }
}

# LANE PIN WINDOWS
# Each interface has a window of its own on the south edge, and the windows follow one another
# from the east end: output data, combine requests and responses, input data, key writes, notices,
# then scan, test and reset.
if { $level == "lane" } {
  set windows {lout_ {lout_*} comb_req {comb_req*} comb_rsp {comb_rsp*} lin_ {lin_*} cfg_ {cfg_*}
    note_ {note_*} test {scan_* test_mode rst*}}
  set spans {}
  foreach {window patterns} $windows {
    set xs {}
    foreach bterm [$block getBTerms] {
      if { [matches [$bterm getName] $patterns] && [llength [$bterm getBPins]] > 0 && [pin_edge $bterm] == "south" } {
        lappend xs [lindex [pin_center $bterm] 0]
      }
    }
    if { [llength $xs] > 0 } {
      set xs [lsort -integer $xs]
      lappend spans [list $window [lindex $xs 0] [lindex $xs end]]
    }
  }
  foreach east [lrange $spans 0 end-1] west [lrange $spans 1 end] {
    lassign $east east_name east_low east_high
    lassign $west west_name west_low west_high
    if { $east_low <= $west_high } {
      fail [format "window %s starts at %.2f um, west of the end of window %s at %.2f um" \
        $east_name [um $east_low] $west_name [um $west_high]]
    }
  }
}

# TOP CHANNELS
# Lanes stand 2x2, turned so that every pin edge faces the horizontal arm and every master's east
# end faces the vertical arm: R0, MY, MX and R180 from the north-west. Every gap is a channel.
if { $level == "top" } {
  if { [llength $lanes] != 4 } {
    fail "the top holds [llength $lanes] lanes, not 4"
  } else {
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set west {}
    set east {}
    foreach lane $lanes {
      set box [$lane getBBox]
      set north [expr {[$box yMin] > $center_y}]
      set west_side [expr {[$box xMin] < $middle}]
      set expected [dict get {11 R0 10 MY 01 MX 00 R180} $north$west_side]
      if { [$lane getOrient] != $expected } {
        fail "lane [$lane getName] is placed [$lane getOrient], not $expected"
      }
      if { [$box xMin] < $middle } {
        lappend west $box
        set gaps [list west [expr {[$box xMin] - [$die xMin]}]]
      } else {
        lappend east $box
        set gaps [list east [expr {[$die xMax] - [$box xMax]}]]
      }
      if { $north } {
        lappend gaps north [expr {[$die yMax] - [$box yMax]}]
      } else {
        lappend gaps south [expr {[$box yMin] - [$die yMin]}]
      }
      foreach {side gap} $gaps {
        puts "channel [$lane getName] $side [format %.2f [um $gap]] um"
        if { [um $gap] > $channel_max } {
          fail "channel between [$lane getName] and the $side die edge is [format %.2f [um $gap]] um"
        }
      }
    }
    foreach west_box $west {
      foreach east_box $east {
        if { [$west_box yMin] < [$east_box yMax] && [$east_box yMin] < [$west_box yMax] } {
          set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
          puts "channel vertical arm [format %.2f $gap] um"
          if { $gap > $channel_max } {
            fail "vertical arm is [format %.2f $gap] um wide"
          }
        }
      }
    }
  }
}

# SCAN CHAINS
set chain_setting [setting SCAN_MAX_CHAIN]
if { $chain_setting != "" && $chain_setting > $chain_max } {
  fail "SCAN_MAX_CHAIN is $chain_setting, above $chain_max"
}

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}
proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}
proc clock_source { iterm } {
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
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [single_input $inst]
    }
    if { $clock_pin == "NULL" } {
      break
    }
    set net [$clock_pin getNet]
  }
  return unknown
}

# Clock domain of the flop that drives a data pin through buffers and inverters alone.
# A flop that samples another domain so is the first stage of a synchronizer.
proc data_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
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
    if { [$inst findITerm CLK] != "NULL" } {
      return [clock_source [$inst findITerm CLK]]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[single_input $inst] getNet]
  }
  return ""
}

# Next chain members behind a net, through buffers and inverters.
proc chain_successors { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $iterm]
      } elseif { [single_input $inst] != "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set members {}
  set domains {}
  set net [$bterm getNet]
  set end ""
  while { 1 } {
    set next [chain_successors $net]
    if { [llength $next] != 1 } {
      if { [llength $next] > 1 } {
        fail "chain from [$bterm getName] forks after [llength $members] flops"
      }
      break
    }
    lassign [lindex $next 0] kind next
    if { $kind == "port" } {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if { [dict exists $on_chain [$inst getName]] } {
      fail "chain from [$bterm getName] loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] 1
    lappend members $inst
    lappend domains [clock_source [$inst findITerm CLK]]
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  if { [llength $members] == 0 } {
    continue
  }
  incr chains
  set domains [lsort -unique $domains]
  puts "chain [$bterm getName] to $end: [llength $members] flops, clock $domains"
  if { $end == "" } {
    fail "chain from [$bterm getName] reaches no scan_out port"
  }
  if { [llength $members] > $chain_max } {
    fail "chain from [$bterm getName] holds [llength $members] flops"
  }
  if { [llength $domains] != 1 } {
    fail "chain from [$bterm getName] crosses clock domains $domains"
  }
  set last [lindex $members end]
  set source [data_source [$last findITerm D]]
  if { $source != "" && $source != [clock_source [$last findITerm CLK]] } {
    fail "chain from [$bterm getName] ends on [$last getName], which samples $source"
  }
}

# Spare flops stay off the chains, and scripts/spare_check.tcl checks them.
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] && ([is_scan_flop $inst] || [regexp {^DFF[HL]Q} $master]) } {
    incr spare_flops
  } elseif { [is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]] } {
    fail "scan flop [$inst getName] is on no chain"
  } elseif { [regexp {^DFF[HL]Q} $master] } {
    fail "flop [$inst getName] ($master) is not scanned"
  }
}
puts "[llength $macros] SRAMs, [llength $lanes] lanes, $chains chains, [dict size $on_chain] chained flops,\
  $spare_flops spare flops off the chains"

# VERDICT
if { [llength $failures] > 0 } {
  error "[llength $failures] floorplan checks failed."
}
puts "PASS floorplan checks"
