# INPUTS
# RECOVERY_DIAG holds base/ and eco1/, RECOVERY_LOGS the stage logs, RECOVERY_PARASITICS the top's
# wire estimates (it reads PLATFORM_DIR); the outputs go to RECOVERY_WORK.
foreach variable {RECOVERY_DIAG RECOVERY_LOGS RECOVERY_WORK RECOVERY_PARASITICS PLATFORM_DIR} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
set diag $::env(RECOVERY_DIAG)
set work $::env(RECOVERY_WORK)
set margin 5.0

proc require_file { path } {
  if { ![file exists $path] } {
    error "$path is missing"
  }
  return $path
}

# DATABASES
set sessions [list \
  4_cts $diag/base/4_cts.odb $diag/base/4_cts.sdc \
  eco1_6_final $diag/eco1/6_final.odb $diag/eco1/6_final.sdc]

# HOLD SLACK
# Worst hold slack at the fast corner of each endpoint, in the SDC time unit (ps); unconstrained
# ends are left out.
proc hold_slacks { pins } {
  set slacks {}
  set paths [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# SESSION
# Both corners as the stage's session defines them, the stage's written SDC (whose derates are
# those of the slow corner) and placement estimates. The hold buffers' endpoints are timed with
# the buffers, the buffers are removed, and the same endpoints are timed again.
if { [info exists ::env(RECOVERY_HOLD_SESSION)] } {
  lassign $::env(RECOVERY_HOLD_SESSION) stage database constraints
  set stream [open [require_file $::env(RECOVERY_LOGS)/4_1_cts.log]]
  set libraries {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^read_liberty -corner (slow|fast) (\S+)$} $line -> corner file] } {
      lappend libraries $corner $file
    }
  }
  close $stream
  if { [llength $libraries] == 0 } {
    error "4_1_cts.log names no Liberty file"
  }
  define_corners slow fast
  foreach {corner file} $libraries {
    read_liberty -corner $corner [require_file $file]
  }
  read_db [require_file $database]
  read_sdc [require_file $constraints]
  source [require_file $::env(RECOVERY_PARASITICS)]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]

  # Hold buffers and their endpoints
  set buffers {}
  set areas {}
  foreach instance [$block getInsts] {
    if { [regexp {^(eco_)?hold\d} [$instance getName]] } {
      set master [$instance getMaster]
      lappend buffers [$instance getName]
      dict set areas [$instance getName] [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    }
  }
  if { [llength $buffers] == 0 } {
    error "no hold buffer in $database"
  }
  set served {}
  set endpoints {}
  foreach name $buffers {
    set ends {}
    foreach pin [get_pins -quiet $name/*] {
      if { [get_property $pin direction] == "output" } {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          lappend ends [get_full_name $end]
          dict set endpoints [get_full_name $end] $end
        }
      }
    }
    dict set served $name $ends
  }
  set before [hold_slacks [dict values $endpoints]]

  # Removal
  # The repairs mark their buffers dont_touch, which remove_buffers would respect.
  unset_dont_touch [get_cells $buffers]
  remove_buffers $buffers
  # remove_buffers keeps a buffer between two ports; such a one is listed and stays.
  set left {}
  foreach name $buffers {
    if { [$block findInst $name] != "NULL" } {
      lappend left $name
    }
  }
  if { [llength $left] == [llength $buffers] } {
    error "remove_buffers removed no hold buffer"
  }
  estimate_parasitics -placement
  set after [hold_slacks [dict values $endpoints]]

  set stream [open $::env(RECOVERY_HOLD_FILE).part w]
  foreach name $left {
    puts $stream "left\t$name"
  }
  foreach name $buffers {
    puts $stream "buffer\t$name\t[dict get $areas $name]\t[join [dict get $served $name] { }]"
  }
  dict for {end value} $endpoints {
    set slack_before [expr {[dict exists $before $end] ? [dict get $before $end] : "none"}]
    set slack_after [expr {[dict exists $after $end] ? [dict get $after $end] : "none"}]
    puts $stream "end\t$end\t$slack_before\t$slack_after"
  }
  close $stream
  file rename -force $::env(RECOVERY_HOLD_FILE).part $::env(RECOVERY_HOLD_FILE)
  exit 0
}

# SESSIONS
set report [open $work/recovery_hold.txt w]
puts $report "Hold buffers (hold*, eco_hold*) and the hold slack of their endpoints without them"
puts $report "Session: corners slow and fast defined, the stage's SDC (slow-corner derates), placement"
puts $report "estimates, propagated clocks; hold timed at the fast corner; margin $margin ps.\n"
puts $report [format "%-13s %7s %9s %9s %8s %8s %8s %8s %11s %11s" stage buffers area_um2 endpoints \
  failing met met_5ps unconstr area_met area_met_5ps]
set kept {}
foreach {stage database constraints} $sessions {
  set result $work/recovery_hold_$stage.tsv
  set ::env(RECOVERY_HOLD_SESSION) [list $stage [require_file $database] [require_file $constraints]]
  set ::env(RECOVERY_HOLD_FILE) $result
  file delete -force $result
  exec [info nameofexecutable] -exit -no_init -threads 3 [info script] > $work/recovery_hold_$stage.log 2>@1
  if { ![file exists $result] } {
    error "session $stage wrote no result, see $work/recovery_hold_$stage.log"
  }

  # Figures
  set stream [open $result]
  set buffers {}
  set ends {}
  set left {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      left { lappend left [lindex $fields 1] }
      buffer { dict set buffers [lindex $fields 1] [lrange $fields 2 3] }
      end { dict set ends [lindex $fields 1] [lrange $fields 2 3] }
      default { error "$result: unparsed line '$line'" }
    }
  }
  close $stream
  if { [llength $left] > 0 } {
    lappend kept "$stage: [join $left {, }]"
  }
  set failing 0
  set met 0
  set met_margin 0
  set unconstrained 0
  dict for {end slacks} $ends {
    lassign $slacks before after
    if { $after == "none" } {
      incr unconstrained
      continue
    }
    if { $before != "none" && $before < 0 } {
      incr failing
    }
    if { $after >= 0 } {
      incr met
    }
    if { $after >= $margin } {
      incr met_margin
    }
  }

  # A buffer is spare when every endpoint it serves meets hold without the buffers.
  set area 0.0
  set area_met 0.0
  set area_margin 0.0
  dict for {name fields} $buffers {
    lassign $fields buffer_area served
    if { $name in $left } {
      continue
    }
    set area [expr {$area + $buffer_area}]
    set worst 1e9
    foreach end $served {
      set after [lindex [dict get $ends $end] 1]
      if { $after != "none" } {
        set worst [expr {min($worst, $after)}]
      }
    }
    if { $worst >= 0 } {
      set area_met [expr {$area_met + $buffer_area}]
    }
    if { $worst >= $margin } {
      set area_margin [expr {$area_margin + $buffer_area}]
    }
  }
  puts $report [format "%-13s %7d %9.2f %9d %8d %8d %8d %8d %11.2f %11.2f" $stage [dict size $buffers] \
    $area [dict size $ends] $failing $met $met_margin $unconstrained $area_met $area_margin]
}
puts $report "\nfailing: endpoints below 0 ps with the buffers in place"
puts $report "area_met: buffers all of whose endpoints meet hold without the buffers (0 ps, $margin ps)"
foreach line $kept {
  puts $report "left in place by remove_buffers, not in the areas: $line"
}
close $report
puts "wrote $work/recovery_hold.txt"
