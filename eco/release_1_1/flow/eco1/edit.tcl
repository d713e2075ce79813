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
source $::env(PROJECT_DIR)/flow/common/trunk_layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# EDITS
# eco_gates, eco_registers and eco_endpoints, written from the patched netlist (scripts/eco_cones.py).
source $::env(ECO_EDITS)
utl::info FLW 980 "Edit: [llength $eco_gates] gates, [llength $eco_registers] registers, [llength $eco_endpoints] endpoints."

# EXTRACTED WIRES AND CONSTRAINTS
set spef $::env(RESULTS_DIR)/eco1.spef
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

proc report_state { when } {
  utl::info FLW 981 [format "%s: setup %.1f ps (TNS %.0f ps), hold %.1f ps." $when \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
report_state "Before the edit"

# START STATE
# Every start cell keeps its place, and its master unless repair below sizes it.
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

remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]
global_route -start_incremental

# REGISTERS AND MACROS BY NAME
# The names of registers carry a suffix for their cell type, which may differ between runs.
set by_base [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] } {
    dict set by_base [string map {\\ {}} [lindex [split [$inst getName] {$}] 0]] $inst
  }
}

proc find_register { base } {
  if { ![dict exists $::by_base $base] } {
    utl::error FLW 982 "The database has no register or macro named $base."
  }
  return [dict get $::by_base $base]
}

# A net of the edit: a port, a pin of a start register or macro, or one that the edit creates.
proc edit_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set net [[[find_register $name] findITerm $pin] getNet]
    }
    new {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 983 "No net for $reference."
  }
  return $net
}

# NEW CELLS
# Gates come as synthesis mapped them. Registers become their scan twins, whose clock, scan enable
# and scan input are joined below once they are placed.
set added {}
set new_registers {}
foreach gate $eco_gates {
  lassign $gate name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [edit_net $reference]
  }
  lappend added $inst
}

foreach register $eco_registers {
  lassign $register name master_name connections
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor] } {
    utl::error FLW 984 "Register $name is a $master_name, which has no scan twin."
  }
  # The database keeps the brackets of such names escaped.
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$flavor] [string map {[ \\[ ] \\]} $name]]
  foreach {pin reference} $connections {
    if { $pin != "CLK" } {
      [$inst findITerm $pin] connect [edit_net $reference]
    }
  }
  lappend added $inst
  lappend new_registers $inst
}

# ENDPOINTS
# Each changed endpoint leaves its old net for the new cone's output. The old nets are kept to be
# swept below.
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint base pin reference
  set iterm [[find_register $base] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [edit_net $reference]
  if { $old != "NULL" } {
    lappend old_nets $old
  }
}

# DEAD GATES
# A gate whose outputs drive nothing is removed, and so on up its cone. Registers, macros, tie-offs
# of macros, taps and clock cells are not swept.
proc net_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getIoType] == "INPUT" } {
      return 0
    }
  }
  return 1
}

proc sweepable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isDoNotTouch] } {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set removed {}
set pending [lmap net $old_nets { $net getName }]
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if { $net == "NULL" || ![net_dead $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![sweepable [$driver getInst]] } {
    continue
  }
  set inst [$driver getInst]
  set live 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && ![net_dead [$iterm getNet]] } {
      set live 1
    }
  }
  if { $live } {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs [[$iterm getNet] getName]
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach name $outputs {
    set output [$block findNet $name]
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
utl::info FLW 985 "Swept [llength $removed] dead gates."
set report [open $::env(REPORTS_DIR)/eco1_removed.txt w]
foreach cell $removed {
  puts $report [join $cell "\t"]
}
close $report

# PLACES
# A new cell starts at the mean place of the start cells and ports on its nets, new cells spread
# their places among themselves over a few passes, and legalization then moves only them.
proc pin_place { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
foreach inst $added {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
set fresh [dict create]
foreach inst $added {
  dict set fresh [$inst getName] 1
}
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        # Start cells pull from the first pass on, new ones once they have a place of their own.
        if { $pass == 0 && [dict exists $fresh [$other_inst getName]] } {
          continue
        }
        lassign [pin_place $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if { [llength $xs] > 0 } {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
    }
  }
}
foreach inst $added {
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

proc legalize_new { } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# CLOCK AND SCAN ENABLE
# A new register takes the clock leaf and the scan enable net of the nearest start register of its
# own unit, which runs on the same clock.
proc nearest_register { inst } {
  set unit [lindex [split [$inst getName] .] 0]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach other [dict values $::by_base] {
    if { ![string match SDF* [[$other getMaster] getName]] || [lindex [split [$other getName] .] 0] != $unit } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 986 "No start register of unit $unit for [$inst getName]."
  }
  return $best
}

set leaves [dict create]
foreach inst $new_registers {
  set sibling [nearest_register $inst]
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  dict set sibling_of [$inst getName] $sibling
  dict lappend leaves [[[$sibling findITerm CLK] getNet] getName] $inst
}

# A leaf that would take more than two new registers keeps its load: a copy of its buffer, fed from
# the same net and placed amid the new registers, clocks them. On a first trial 18 new registers on
# one leaf delayed its clock, and hold then failed on the chain links of its start registers.
dict for {leaf group} $leaves {
  set leaf_net [$block findNet $leaf]
  if { [llength $group] <= 2 } {
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf_net
    }
    continue
  }
  set driver [[$leaf_net getFirstOutput] getInst]
  set input_net "NULL"
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] eco1_clock_[llength $added]]
  set copy_net [odb::dbNet_create $block [$copy getName]_net]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $copy_net
    }
  }
  set xs [lmap inst $group { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $group { lindex [$inst getLocation] 1 }]
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $copy setPlacementStatus PLACED
  foreach inst $group {
    [$inst findITerm CLK] connect $copy_net
  }
  lappend added $copy
  utl::info FLW 991 "[llength $group] new registers on a copy of [$driver getName], which drives $leaf."
}
legalize_new

# SCAN CHAINS
# The new registers of each clock join the chain of their nearest start register of that clock,
# just ahead of it, in the order of a walk from the one farthest from it. The start register's old
# scan input then feeds the first new one, and the last new one feeds the start register.
set by_clock [dict create]
foreach inst $new_registers {
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend by_clock $clock_net $inst
}
dict for {clock_net group} $by_clock {
  set anchor [dict get $sibling_of [[lindex $group 0] getName]]
  lassign [$anchor getLocation] ax ay
  set order [lsort -decreasing -command [list apply {{ax ay a b} {
    lassign [$a getLocation] x1 y1
    lassign [$b getLocation] x2 y2
    expr {(abs($x1 - $ax) + abs($y1 - $ay)) - (abs($x2 - $ax) + abs($y2 - $ay))}
  }} $ax $ay] $group]
  set anchor_si [$anchor findITerm SI]
  set chain_net [$anchor_si getNet]
  if { $chain_net == "NULL" } {
    utl::error FLW 987 "[$anchor getName] is on no scan chain."
  }
  $anchor_si disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  $anchor_si connect $chain_net
  utl::info FLW 988 "[llength $order] new registers on $clock_net join the chain ahead of [$anchor getName]."
}

report_state "After the edit"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# SLEW ON CONSTANT NETS
# As in the routed-database repair of release 1.0: the timer here stops transitions at the nets
# that case analysis holds constant, while the sign-off's timer carries them through, so slew and
# load are judged with the case analysis of scan_en and test_mode lifted.
set case_ports [get_ports -quiet {scan_en test_mode}]
proc without_case_analysis { script } {
  unset_case_analysis $::case_ports
  set result [uplevel 1 $script]
  set_case_analysis [expr {$::eco_mode == "shift"}] $::case_ports
  return $result
}
set eco_mode func

proc violations { } {
  return [list [worst_slack -max] [worst_slack -min] \
    [without_case_analysis { sta::max_slew_violation_count }] \
    [without_case_analysis { sta::max_capacitance_violation_count }]]
}

# REPAIR
# Only the change is repaired: start cells are held as they are and locked in place, since the
# repairs legalize their buffers and shifted 21 start cells by up to 0.2 um on a trial, so they size
# new cells and put buffers on nets.
proc repair_change { } {
  set held {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $::cells_before [$inst getName]] } {
      continue
    }
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { $::eco_mode == "func" } {
    without_case_analysis { repair_design -slew_margin 10 }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
  }
  # The router's hold repair also pads ends that meet hold narrowly, all over the design, unless
  # the margin is just under zero; on the first trial that put 587 buffers on start cells' paths.
  if { [worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin -0.1
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  legalize_new
  check_placement
}

# WIRES TO REDO
# A net loses its wires where its pins changed or one of its cells was added or resized.
proc reroute_changes { } {
  set block [ord::get_db_block]
  set cells_now [cell_state]
  set pins_now [net_pins]
  set touched [dict create]
  dict for {name state} $cells_now {
    if { [dict exists $::cells_routed $name] && [dict get $::cells_routed $name] == $state } {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name pins} $pins_now {
    if { ![dict exists $::pins_routed $name] || [dict get $::pins_routed $name] != $pins } {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 989 "[dict size $touched] nets to route again."

  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set violations 0
  if { [file exists $::env(REPORTS_DIR)/eco1_route_drc.rpt] } {
    set drc [open $::env(REPORTS_DIR)/eco1_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/6_1_fill_failed.odb
    utl::error FLW 990 "The ECO route left $violations violations; see eco1_route_drc.rpt."
  }
  extract_wires
}

# ROUNDS
# The first round routes the edit. Further rounds, on extracted wires, mend what the first left,
# in func and then in shift, where only hold is checked.
set cells_routed $cells_before
set pins_routed $pins_before
repair_change
report_state "After repair"
reroute_changes
report_state "After the first route"

foreach mode {func shift} {
  if { $mode == "shift" } {
    # The func constraints go with the result; set_mode renames the session's one mode and drops
    # them, and the shift constraints are read in their place.
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    set eco_mode shift
    set ::SIGNOFF_MODE shift
    set_mode shift
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
  }
  for { set round 1 } { $round <= 3 } { incr round } {
    lassign [violations] setup hold slews loads
    utl::info FLW 992 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d load violations." \
      $mode $setup $hold $slews $loads]
    if { $hold >= 0 && ($mode == "shift" || ($setup >= 0 && $slews == 0 && $loads == 0)) } {
      break
    }
    if { $round == 3 } {
      without_case_analysis { report_check_types -max_slew -max_capacitance -violators }
      utl::warn FLW 993 "$mode still misses after two rounds of repair; the sign-off judges it."
      break
    }
    set cells_routed [cell_state]
    set pins_routed [net_pins]
    global_route -start_incremental
    repair_change
    reroute_changes
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_state "After the ECO"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
