set block [ord::get_db_block]

# REGISTER TAP DELAYS
# The top's registers are balanced to the lanes' flops: delay buffers ahead of each tap bring
# the mean arrival of its registers as near as they get to that at the lane clock pins plus the
# lanes' own mean insertion delay, which the lane's clock report gives. A buffer stays out where
# the tap's latest register would come within 35 ps of the insertion delay limit: the routed
# tree ran up to 20 ps later than this estimate, and a tap balanced by its mean alone left its
# latest register 11 ps over the limit (top-8 trials). With the spares' flip-flops among the
# sinks, a margin of 25 ps left the latest register 0.1 ps over the limit (trial S10).
set report [open $::env(LANE_CLOCK_REPORT)]
if { ![regexp {mean ([0-9.]+) ps} [read $report] -> lane_latency] } {
  utl::error FLW 952 "$::env(LANE_CLOCK_REPORT) gives no mean insertion delay."
}
close $report

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The placement estimate leads the last link of the H-tree round the lane's obstruction into
# its clock pin, and made the pin 30 to 45 ps later than routed, which set the top's registers
# that much after the lanes' flops. The last link is taken to be as long as the one before it,
# which runs in the open arm: the arrival at the last trunk buffer's input, plus the step from
# the buffer before it.
proc lane_arrival { } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "tlsrx_lane" } {
      continue
    }
    set last [[[[$inst findITerm clk_core] getNet] getFirstOutput] getInst]
    set before [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    set last_arrival [get_property [get_pins "[$last getName]/A"] arrival_max_rise]
    set before_arrival [get_property [get_pins "[$before getName]/A"] arrival_max_rise]
    lappend arrivals [expr {2 * $last_arrival - $before_arrival}]
  }
  return [mean $arrivals]
}

# Register clock pins that a tap's tree reaches, through its buffers and inverters.
proc tap_sinks { tap } {
  set sinks {}
  set nets [list [[$tap findITerm Y] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] } {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [[$inst getFirstOutput] getNet] != "NULL" } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $sinks
}

proc sink_arrival { sinks } {
  return [mean [lmap pin $sinks { get_property $pin arrival_max_rise }]]
}

proc sink_latest { sinks } {
  return [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]]
}
set latest_limit [expr {$::env(CLOCK_LATENCY_MAX) - 35.0}]

set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[lane_arrival] + $lane_latency}]

foreach name {clock_registers_west clock_registers clock_registers_east} {
  set tap [$block findInst "${name}_buf"]
  set sinks [tap_sinks $tap]
  set arrival [sink_arrival $sinks]
  set added 0
  unset_dont_touch [get_cells "${name}_buf"]
  while { $added < 20 } {
    set input [[$tap findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master "${name}_delay_$added"]
    lassign [[$tap findITerm A] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_delay_${added}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $output
    estimate_parasitics -placement
    set later [sink_arrival $sinks]
    if { $later - $target > $target - $arrival || [sink_latest $sinks] > $latest_limit } {
      # One buffer too many: it comes out again.
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells [$buffer getName]]
    set arrival $later
    incr added
  }
  set_dont_touch [get_cells "${name}_buf"]
  utl::info FLW 953 [format "%s: %d delay buffers, %d registers at %.1f ps, aiming at %.1f ps\
    (lane pins and %.1f ps inside the lanes)." $name $added [llength $sinks] $arrival $target $lane_latency]
}
detailed_placement
