source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the SDC is wrapped while it is read, and an empty answer is
# kept unless the query was written with -quiet.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set result [uplevel 1 [list ::checked_QUERY {*}$args]]
    if { [llength $result] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [sta::redirect_string_end]
puts $setup_report
foreach line [split $setup_report "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> warning] } {
    lappend failures "constraints: $warning"
  }
}

# PLACEMENT
set placement_report $::env(REPORTS_DIR)/place_checks_placement.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
if { [file exists $placement_report] && [file size $placement_report] > 0 } {
  lappend failures "placement: faults listed in $placement_report"
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    lappend failures "placement: [$inst getName] is not placed"
  }
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other != $macro && [string compare $name [$other getName]] < 0 } {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      lappend failures "supply: [$net getName] grid: $message"
    }
  }
}

# VERDICT
# Every failed check is listed before the script stops.
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] placement checks failed."
}
puts "PASS placement checks: [llength $macros] macros, [llength [$block getInsts]] instances."
