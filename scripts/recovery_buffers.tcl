# INPUTS
# RECOVERY_DIAG holds base/, eco/ and eco1/, RECOVERY_LOGS the stage logs, RECOVERY_PARASITICS the
# top's wire estimates (it reads PLATFORM_DIR). The instance lists of
# recovery_cells.tcl must be in RECOVERY_WORK/lists.
foreach variable {RECOVERY_DIAG RECOVERY_LOGS RECOVERY_WORK RECOVERY_PARASITICS PLATFORM_DIR} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
set diag $::env(RECOVERY_DIAG)
set logs $::env(RECOVERY_LOGS)
set work $::env(RECOVERY_WORK)

proc require_file { path } {
  if { ![file exists $path] } {
    error "$path is missing"
  }
  return $path
}

proc strip_index { name } {
  regsub {(\\?\[\d+\\?\])+$} $name {} name
  return $name
}

# LIBRARIES
# The Liberty files and corners that the stage's own session read, from its log.
proc read_stage_libraries { log } {
  set stream [open [require_file $log]]
  set files {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^read_liberty -corner (slow|fast) (\S+)$} $line -> corner file] } {
      lappend files $corner $file
    }
  }
  close $stream
  if { [llength $files] == 0 } {
    error "$log names no Liberty file"
  }
  define_corners slow fast
  foreach {corner file} $files {
    read_liberty -corner $corner [require_file $file]
  }
}

# CAUSE SESSION
# Child session on the timing-driven placement: each rebuffer is traced to the driver that its
# buffers hang from, the rebuffers are removed, and the drivers whose bare nets then break the
# slew or load limits are listed. The buffers were put in at an earlier placement, so this
# infers their cause rather than reading it.
proc violating_drivers { check } {
  set block [ord::get_db_block]
  set drivers {}
  with_output_to_variable report { report_check_types $check -violators -digits 1 }
  foreach line [split $report "\n"] {
    if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name] } {
      continue
    }
    set slash [string last / $name]
    set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $slash < 0 || $instance == "NULL" } {
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" } {
        error "violator '$name' is neither a pin nor a port"
      }
      set net [$bterm getNet]
    } else {
      set net [[$instance findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] 1
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        dict set drivers [$bterm getName] 1
      }
    }
  }
  return $drivers
}

if { [info exists ::env(RECOVERY_CAUSE_SESSION)] } {
  read_stage_libraries $logs/3_3_place_gp.log
  read_db [require_file $diag/base/3_3_place_gp.odb]
  read_sdc [require_file $diag/base/2_floorplan.sdc]
  source [require_file $::env(RECOVERY_PARASITICS)]
  set block [ord::get_db_block]

  # Root driver of each rebuffer
  set roots {}
  foreach instance [$block getInsts] {
    if { ![regexp {^rebuffer\d} [$instance getName]] } {
      continue
    }
    set current $instance
    while { 1 } {
      set input ""
      foreach iterm [$current getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
        }
      }
      set net [$input getNet]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        set bterms [$net getBTerms]
        if { [llength $bterms] == 0 } {
          error "net [$net getName] of [$current getName] has no driver"
        }
        set root [[lindex $bterms 0] getName]
        break
      }
      set current [$driver getInst]
      if { ![regexp {^rebuffer\d} [$current getName]] } {
        set root [$current getName]/[[$driver getMTerm] getName]
        break
      }
    }
    dict set roots [$instance getName] $root
  }
  if { [dict size $roots] == 0 } {
    error "no rebuffer in 3_3_place_gp.odb"
  }

  remove_buffers [lsort -unique [dict keys $roots]]
  estimate_parasitics -placement
  set slew [violating_drivers -max_slew]
  set load [violating_drivers -max_capacitance]
  # The repair keeps a fifth of the slew limit in hand (SLEW_MARGIN).
  set_max_transition [expr {0.8 * 80.0}] [current_design]
  set margin [violating_drivers -max_slew]

  set stream [open $::env(RECOVERY_CAUSE_FILE) w]
  dict for {name root} $roots {
    set causes {}
    if { [dict exists $slew $root] } {
      lappend causes slew
    } elseif { [dict exists $margin $root] } {
      lappend causes slew_margin
    }
    if { [dict exists $load $root] } {
      lappend causes capacitance
    }
    if { [llength $causes] == 0 } {
      lappend causes none
    }
    puts $stream "$name\t$root\t[join $causes +]"
  }
  close $stream
  puts "drivers over the slew limit [dict size $slew], over 64 ps [dict size $margin], over the load limit [dict size $load]"
  exit 0
}

# LOG TABLES
set report [open $work/recovery_buffers.txt w]
puts $report "Repair messages of the stage logs (release 1.0 base run)"
foreach stage {3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt} {
  set stream [open [require_file $logs/$stage.log]]
  set found 0
  puts $report "\n$stage.log"
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(repair_design|repair_timing|buffer_ports|global_placement)|RSZ-00(26|27|28|32|34|36|37|38|39|40|46|59|94)|GPL-010[67]|GPL-1013} $line] } {
      puts $report "  [string range $line 0 150]"
      incr found
    }
  }
  close $stream
  if { $found == 0 } {
    error "$stage.log holds no repair message"
  }
}

# CAUSE FILE
set cause_file $work/recovery_buffer_causes.tsv
if { ![file exists $cause_file] } {
  set ::env(RECOVERY_CAUSE_SESSION) 1
  set ::env(RECOVERY_CAUSE_FILE) $cause_file.part
  exec [info nameofexecutable] -exit -no_init -threads 3 [info script] > $work/recovery_buffer_causes.log 2>@1
  unset ::env(RECOVERY_CAUSE_SESSION)
  file rename -force $cause_file.part $cause_file
}
set gp_cause {}
set stream [open $cause_file]
while { [gets $stream line] >= 0 } {
  if { [llength [split $line "\t"]] != 3 } {
    error "$cause_file: unparsed line '$line'"
  }
  lassign [split $line "\t"] name root cause
  dict set gp_cause $name $cause
}
close $stream

# STAGE OF EACH NAME
set first_seen {}
foreach stage {2_floorplan 3_2_place_iop 3_3_place_gp 3_4_place_resized 4_cts 5_1_grt 6_final \
    eco_6_final eco1_6_final} {
  set stream [open [require_file $work/lists/$stage.tsv]]
  while { [gets $stream line] >= 0 } {
    set name [lindex [split $line "\t"] 0]
    if { ![dict exists $first_seen $name] } {
      dict set first_seen $name $stage
    }
  }
  close $stream
}

# Global routing's repair_design numbers its buffers before its repair_timing rebuilds logic.
set route_split 1000000000
dict for {name stage} $first_seen {
  if { $stage == "5_1_grt" && [regexp {^remap(\d+)$} $name -> number] } {
    set route_split [expr {min($route_split, $number)}]
  }
}

proc buffer_cause { name stage } {
  regexp {^([a-z_]+?)(\d+)$} $name -> prefix number
  if { $prefix in {hold eco_hold} } {
    return "hold, $stage"
  }
  switch -- $stage {
    3_3_place_gp {
      return "placement repair_design, [dict get $::gp_cause $name]"
    }
    3_4_place_resized {
      return "repair_design after placement"
    }
    4_cts {
      return [expr {$prefix == "rebuffer" ? "setup, post-tree repair_timing" : "post-tree repair_design"}]
    }
    5_1_grt {
      if { $prefix == "max_length" } {
        return "long wire, global route repair"
      }
      return [expr {$number < $::route_split ? "global route repair_design" : "setup, global route repair_timing"}]
    }
    default {
      return "$stage repair round, not logged"
    }
  }
}

# DATABASE
read_db [require_file $diag/eco1/6_final.odb]
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Buffers and inverters of signal nets, whatever added them, are walked through.
proc walked { instance } {
  set name [$instance getName]
  if { [regexp {^(clkbuf_|clock_|sram_clock_|eco1_clock_)} $name] } {
    return 0
  }
  return [regexp {^(BUF|HB|INV|CKINV)} [[$instance getMaster] getName]]
}

proc repair_kind { name } {
  if { [regexp {^(rebuffer|load_slew|wire|max_length|max_cap|fanout|split)\d} $name] } {
    return repair
  }
  if { [regexp {^(eco_)?hold\d} $name] } {
    return hold
  }
  return other
}

proc signal_input { instance } {
  foreach iterm [$instance getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  error "[$instance getName] has no input"
}

proc signal_output { instance } {
  foreach iterm [$instance getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$instance getName] has no output"
}

proc iterm_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# TREES
# Each walked instance gets its parent (the buffer or root driver ahead of it); the root is a
# pin of a cell that is no buffer, a lane or SRAM pin, or an input port.
set parent {}
set root_of {}
set roots {}
foreach instance [$block getInsts] {
  if { ![walked $instance] } {
    continue
  }
  set net [[signal_input $instance] getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] == 0 } {
      error "net [$net getName] has no driver"
    }
    set bterm [lindex $bterms 0]
    lassign [$bterm getFirstPinLocation] found x y
    dict set parent [$instance getName] [list port [$bterm getName] $x $y [$net getName]]
  } elseif { [walked [$driver getInst]] } {
    dict set parent [$instance getName] [list buffer [[$driver getInst] getName]]
  } else {
    dict set parent [$instance getName] [list pin [[$driver getInst] getName]/[[$driver getMTerm] getName] \
      {*}[iterm_point $driver] [$net getName]]
  }
}

proc find_root { name } {
  set chain {}
  while { [lindex [dict get $::parent $name] 0] == "buffer" } {
    lappend chain $name
    set name [lindex [dict get $::parent $name] 1]
  }
  lappend chain $name
  return [list [dict get $::parent $name] $chain]
}

# Root unit and bus label
proc root_unit { kind driver } {
  if { $kind == "port" } {
    return ports
  }
  set instance [lindex [split $driver /] 0]
  if { [regexp {^(u_[a-z0-9_]+)} $instance -> unit] } {
    return $unit
  }
  if { [regexp {^eco_(u_[a-z0-9]+(?:_[a-z]+)?)_} $instance -> unit] } {
    return $unit
  }
  return "top-level logic"
}

proc bus_label { kind driver net } {
  if { $kind == "port" } {
    return [strip_index $driver]
  }
  lassign [split $driver /] instance pin
  if { [regexp {^u_lane\d$} $instance] } {
    return $instance/[strip_index $pin]
  }
  if { ![regexp {(^|\.)_\d+_$|^net\d+$} $net] } {
    return [strip_index $net]
  }
  if { [regsub {\$_[A-Z0-9_]+$} $instance {} register] } {
    return [strip_index $register]
  }
  return [strip_index $net]
}

proc load_class { iterm } {
  set instance [$iterm getInst]
  set master [[$instance getMaster] getName]
  if { $master == "tlsrx_lane" } {
    return "lane [$instance getName]/[strip_index [[$iterm getMTerm] getName]]"
  }
  if { [string match fakeram* $master] } {
    return "SRAM [strip_index [[$iterm getMTerm] getName]]"
  }
  if { [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
    return "top register [[$iterm getMTerm] getName]"
  }
  return "logic gate"
}

# Leaves: every load of a walked instance's output that is not walked itself
set tree_buffers {}
set tree_leaves {}
set class_buffers {}
set class_leaves {}
set tree_info {}
set buffer_count 0
foreach instance [$block getInsts] {
  if { ![walked $instance] } {
    continue
  }
  set name [$instance getName]
  lassign [find_root $name] root chain
  lassign $root kind driver x y net
  set key $kind:$driver
  if { ![dict exists $tree_info $key] } {
    dict set tree_info $key [list $kind $driver $x $y $net]
  }
  dict lappend tree_buffers $key $name
  set output [[signal_output $instance] getNet]
  if { $output == "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] || [walked [$iterm getInst]] } {
      continue
    }
    lassign [iterm_point $iterm] leaf_x leaf_y
    set class [load_class $iterm]
    dict lappend tree_leaves $key [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $class]
    foreach buffer $chain {
      dict set class_buffers $class $buffer 1
    }
    dict incr class_leaves $class
  }
  foreach bterm [$output getBTerms] {
    lassign [$bterm getFirstPinLocation] found leaf_x leaf_y
    set class "output port"
    dict lappend tree_leaves $key [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $class]
    foreach buffer $chain {
      dict set class_buffers $class $buffer 1
    }
    dict incr class_leaves $class
  }
}

# BUFFER LIST
# One line per walked instance, also read by the picture.
set area_of {}
set cause_count {}
set cause_area {}
set listing [open $work/recovery_buffers.tsv w]
puts $listing "instance\tmaster\tarea_um2\tkind\tstage\tcause\troot\tunit\tbus"
dict for {key names} $tree_buffers {
  lassign [dict get $tree_info $key] kind driver x y net
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    dict set area_of $name $area
    set stage [dict get $first_seen $name]
    set type [repair_kind $name]
    set cause [expr {$type == "other" ? "-" : [buffer_cause $name $stage]}]
    if { $type != "other" } {
      dict incr cause_count $cause
      dict set cause_area $cause [expr {[expr {[dict exists $cause_area $cause] ? [dict get $cause_area $cause] : 0}] + $area}]
    }
    puts $listing [join [list $name [$master getName] [format %.4f $area] $type $stage $cause \
      $driver [root_unit $kind $driver] [bus_label $kind $driver $net]] "\t"]
  }
}
close $listing

# REPORT
proc add { table key value } {
  upvar $table data
  set data [dict replace $data $key [expr {([dict exists $data $key] ? [dict get $data $key] : 0) + $value}]]
}

puts $report "\nRepair and hold buffers of 1.1 by cause (stage and name; see the notes on inference)"
puts $report [format "%-60s %8s %10s" cause count area_um2]
foreach cause [lsort [dict keys $cause_count]] {
  puts $report [format "%-60s %8d %10.2f" $cause [dict get $cause_count $cause] [dict get $cause_area $cause]]
}

set unit_trees {}
set unit_repair {}
set unit_area {}
set unit_hold {}
set bus_repair {}
set bus_area {}
set bus_distance {}
set bus_trees {}
dict for {key names} $tree_buffers {
  lassign [dict get $tree_info $key] kind driver x y net
  set unit [root_unit $kind $driver]
  set bus [bus_label $kind $driver $net]
  set repair 0
  set hold 0
  set area 0.0
  foreach name $names {
    switch [repair_kind $name] {
      repair {
        incr repair
        set area [expr {$area + [dict get $area_of $name]}]
      }
      hold {
        incr hold
      }
    }
  }
  if { $repair + $hold == 0 } {
    continue
  }
  set distance 0
  if { [dict exists $tree_leaves $key] } {
    foreach leaf [dict get $tree_leaves $key] {
      set distance [expr {max($distance, [lindex $leaf 0])}]
    }
  }
  add unit_trees $unit 1
  add unit_repair $unit $repair
  add unit_area $unit $area
  add unit_hold $unit $hold
  add bus_trees $bus 1
  add bus_repair $bus $repair
  add bus_area $bus $area
  dict set bus_distance $bus [expr {max([expr {[dict exists $bus_distance $bus] ? [dict get $bus_distance $bus] : 0}], $distance / $scale)}]
}

puts $report "\nTrees holding repair or hold buffers, by the unit of the root driver"
puts $report [format "%-18s %7s %8s %10s %6s" unit trees repair area_um2 hold]
foreach unit [lsort [dict keys $unit_trees]] {
  puts $report [format "%-18s %7d %8d %10.2f %6d" $unit [dict get $unit_trees $unit] \
    [dict get $unit_repair $unit] [dict get $unit_area $unit] [dict get $unit_hold $unit]]
}

# A buffer counts for every class of load that lies downstream of it.
puts $report "\nRepair buffers by the loads they lead to (a buffer ahead of several kinds counts in each)"
puts $report [format "%-44s %7s %8s %10s" load leaves repair area_um2]
foreach class [lsort [dict keys $class_leaves]] {
  set repair 0
  set area 0.0
  if { [dict exists $class_buffers $class] } {
    foreach name [dict keys [dict get $class_buffers $class]] {
      if { [repair_kind $name] == "repair" } {
        incr repair
        set area [expr {$area + [dict get $area_of $name]}]
      }
    }
  }
  puts $report [format "%-44s %7d %8d %10.2f" $class [dict get $class_leaves $class] $repair $area]
}

puts $report "\nThe 25 buses with the most repair buffers (root net, or the register or pin when the net has a tool name)"
puts $report [format "%-52s %6s %8s %10s %12s" bus trees repair area_um2 longest_um]
set order {}
dict for {bus repair} $bus_repair {
  lappend order [list $bus $repair]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $order] 0 24] {
  set bus [lindex $entry 0]
  puts $report [format "%-52s %6d %8d %10.2f %12.1f" $bus [dict get $bus_trees $bus] \
    [dict get $bus_repair $bus] [dict get $bus_area $bus] [dict get $bus_distance $bus]]
}
close $report
puts "wrote $work/recovery_buffers.txt and $work/recovery_buffers.tsv"
