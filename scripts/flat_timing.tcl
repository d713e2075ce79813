source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# SESSION
# One mode and corner on the flat design: setup at SS, hold at FF. A driver with loads but
# without parasitics means that a SPEF did not reach its instance, and fails the session.
if { [info exists ::env(CHECK_SESSION)] } {
  lassign $::env(CHECK_SESSION) mode corner
  set lanes [read_flat_design $mode $corner]
  set check [dict get {SS max FF min} $corner]

  set unannotated 0
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [exact [string trim $line]]
    if { $name == "" || [string match Found* $name] } {
      continue
    }
    set driver [get_pins -quiet $name]
    if { [llength $driver] == 0 } {
      set driver [get_ports -quiet $name]
    }
    set net [net_of $driver]
    if { [llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 1 } {
      incr unannotated
      puts "unannotated [string trim $line]"
    }
  }

  # Every violating endpoint once, for the total, or else the worst path alone
  set paths {}
  set tns 0.0
  set found [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $found] == 0 } {
    set found [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  }
  foreach path $found {
    set slack [get_property $path slack]
    lappend paths [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    set tns [expr {$tns + min($slack, 0.0)}]
  }
  set paths [lsort -real -index 0 $paths]
  report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 1
  write_session_result [dict create check $check paths $paths tns $tns lanes $lanes \
    unannotated $unannotated]
  exit 0
}

# SESSIONS
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
set sessions {}
foreach mode $modes {
  lappend sessions [list $mode SS] [list $mode FF]
}
lassign [run_sessions [file normalize [info script]] $sessions] results failures

puts [format "%-6s %-6s %-6s %5s %10s %12s  %s" mode corner check lanes wns_ps tns_ps worst_endpoint]
foreach session $sessions {
  lassign $session mode corner
  set name ${mode}_$corner
  if { ![dict exists $results $name] } {
    continue
  }
  set figures [dict get $results $name]
  set check [dict get {max setup min hold} [dict get $figures check]]
  set paths [dict get $figures paths]
  if { [llength $paths] == 0 } {
    lappend failures "$mode $corner $check: no constrained path"
    continue
  }
  lassign [lindex $paths 0] wns start end
  puts [format "%-6s %-6s %-6s %5d %10.1f %12.1f  %s" $mode $corner $check \
    [llength [dict get $figures lanes]] $wns [dict get $figures tns] $end]
  if { [dict get $figures unannotated] > 0 } {
    lappend failures "$mode $corner: [dict get $figures unannotated] loaded drivers have no parasitics"
  }
  set negative 0
  foreach path $paths {
    lassign $path slack start end
    if { $slack < 0 && [incr negative] <= 10 } {
      lappend failures [format "%s %s %s slack %.1f ps from %s to %s" $mode $corner $check $slack $start $end]
    }
  }
  if { $negative > 10 } {
    lappend failures "$mode $corner $check: [expr {$negative - 10}] more endpoints with negative slack"
  }
}

# VERDICT
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "FLAT TIMING FAIL: [llength $failures] items"
  exit 1
}
puts "FLAT TIMING PASS"
