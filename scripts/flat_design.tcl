# LIBRARIES
# Every flavour at one corner. The SRAMs have a typical view only, which serves every corner.
proc read_corner_libraries { corner } {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {L SL R} {
    lappend files $folder/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  lappend files {*}[lsort [glob -nocomplain $folder/fakeram*.lib]]
  foreach file $files {
    if { ![file exists $file] } {
      error "Liberty $file is missing"
    }
    read_liberty $file
  }
}

# NAMES AND NETS
proc exact { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# The net of a pin or a port. OpenROAD gives none for a port, so its net is found by name.
proc net_of { object } {
  set net [get_nets -quiet -of_objects $object]
  if { [llength $net] == 0 || $net == "NULL" } {
    set net [get_nets -quiet [exact [get_full_name $object]]]
  }
  return $net
}

proc require_file { path } {
  if { $path == "" || ![file exists $path] } {
    error "file '$path' is missing"
  }
  return $path
}

# Instances of the lane in the top's netlist, by a plain search of the text.
proc lane_instances { netlist module } {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline -line "^\\s*$module\\s+(\\S+)\\s*\\(" $text]
  set names {}
  foreach {match name} $found {
    lappend names [string trimleft $name \\]
  }
  return $names
}

# FLAT DESIGN
# The level's final netlist and, at the top, the lane's beside it, linked from the top. The SDC
# comes before the parasitics, because a load set after read_spef is timed wrongly until the
# SPEF is read again. Each lane copy takes the lane's SPEF at its own instance path.
proc read_flat_design { mode corner } {
  set level $::env(CHECK_LEVEL)
  set design [expr {$level == "top" ? "tlsrx" : "tlsrx_lane"}]
  set lane_module tlsrx_lane
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]

  # OpenROAD links into its database and needs the LEFs first, sta and others do not.
  if { [info exists ::env(CHECK_LEFS)] } {
    foreach lef $::env(CHECK_LEFS) {
      read_lef [require_file $lef]
    }
  }
  read_corner_libraries $corner
  set netlist [require_file $::env(CHECK_NETLIST)]
  set spef [require_file $::env(CHECK_SPEF)]
  set lanes {}
  if { $level == "top" } {
    read_verilog [require_file $::env(LANE_NETLIST)]
    set lanes [lane_instances $netlist $lane_module]
    if { [llength $lanes] == 0 } {
      error "no instance of $lane_module in $netlist"
    }
  }
  read_verilog $netlist
  link_design $design

  set ::clock_tree_built 1
  read_sdc [require_file $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]

  read_spef $spef
  foreach lane $lanes {
    read_spef -path $lane [require_file $::env(LANE_SPEF)]
  }
  return $lanes
}

# SESSIONS
# One session for each mode and corner, because the SDC sets its derates by corner when it is
# read. Each session runs this same script again with CHECK_SESSION set, writes its figures as
# a Tcl dictionary and leaves its log beside it. A session that fails or writes nothing is a
# failure of the check.
proc session_output { name pipe log } {
  if { [gets $pipe line] >= 0 } {
    puts $log $line
    return
  }
  if { [eof $pipe] } {
    fconfigure $pipe -blocking 1
    set status [catch { close $pipe } message]
    close $log
    set ::session_status($name) [list $status [string trim [lindex [split $message \n] 0]]]
  }
}

proc run_sessions { script sessions } {
  set work $::env(CHECK_WORK)
  file mkdir $work
  set threads [expr {[info exists ::env(CHECK_SESSION_THREADS)] ? $::env(CHECK_SESSION_THREADS) : 2}]
  array unset ::session_status
  foreach session $sessions {
    lassign $session mode corner
    set name ${mode}_$corner
    file delete -force $work/$name.dict
    set ::env(CHECK_SESSION) [list $mode $corner]
    set ::env(CHECK_RESULT) $work/$name.dict
    set command [list [info nameofexecutable] -exit -no_init -threads $threads $script]
    set pipe [open "|$command 2>@1" r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list session_output $name $pipe [open $work/$name.log w]]
  }
  unset ::env(CHECK_SESSION)
  while { [array size ::session_status] < [llength $sessions] } {
    vwait ::session_status
  }

  set results {}
  set failures {}
  foreach session $sessions {
    set name [join $session _]
    lassign $::session_status($name) status message
    if { $status } {
      lappend failures "session $name stopped ($message), see $work/$name.log"
    } elseif { ![file exists $work/$name.dict] } {
      lappend failures "session $name wrote no figures, see $work/$name.log"
    } else {
      set stream [open $work/$name.dict]
      dict set results $name [read $stream]
      close $stream
    }
  }
  return [list $results $failures]
}

proc write_session_result { result } {
  set stream [open $::env(CHECK_RESULT) w]
  puts $stream $result
  close $stream
}
