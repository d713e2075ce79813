# INPUTS
foreach variable {MEASURE_DB MEASURE_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    error "$variable is not set"
  }
}

proc require_file { path } {
  if { ![file isfile $path] } {
    error "$path is missing"
  }
  return $path
}

set database [require_file $::env(MEASURE_DB)]
set guide ""
if { [info exists ::env(MEASURE_GUIDE)] && $::env(MEASURE_GUIDE) != "" } {
  set guide [require_file $::env(MEASURE_GUIDE)]
}
set output $::env(MEASURE_OUT)
file mkdir [file dirname $output]
file delete -force $output $output.part
set start [clock milliseconds]

read_db $database
set block [ord::get_db_block]
if { $block == "NULL" } {
  error "$database holds no block"
}
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc um { value } {
  return [expr {$value / $::scale}]
}

# LANES AND ARMS
set lane_master tlsrx_lane
set north {}
set south {}
foreach instance [$block getInsts] {
  if { [[$instance getMaster] getName] != $lane_master } {
    continue
  }
  set box [$instance getBBox]
  if { [$box yMin] >= $middle_y } {
    lappend north [list [$box xMin] $instance]
  } elseif { [$box yMax] <= $middle_y } {
    lappend south [list [$box xMin] $instance]
  } else {
    error "lane [$instance getName] straddles the die's middle"
  }
}
if { [llength $north] != 2 || [llength $south] != 2 } {
  error "$database has [llength $north] lanes in the upper half and [llength $south] in the lower, not 2 and 2"
}
set lane_by_name {}
foreach side {north south} {
  lassign [lsort -integer -index 0 [set $side]] west east
  set ${side}_west [[lindex $west 1] getBBox]
  set ${side}_east [[lindex $east 1] getBBox]
  foreach entry [list $west $east] {
    dict set lane_by_name [[lindex $entry 1] getName] [lindex $entry 1]
  }
}
set lanes [lmap name [lsort [dict keys $lane_by_name]] { dict get $lane_by_name $name }]

set horizontal_arm [list [$die xMin] [expr {max([$south_west yMax], [$south_east yMax])}] \
  [$die xMax] [expr {min([$north_west yMin], [$north_east yMin])}]]
set north_arm [list [$north_west xMax] [expr {max([$north_west yMin], [$north_east yMin])}] \
  [$north_east xMin] [expr {min([$north_west yMax], [$north_east yMax])}]]
set south_arm [list [$south_west xMax] [expr {max([$south_west yMin], [$south_east yMin])}] \
  [$south_east xMin] [expr {min([$south_west yMax], [$south_east yMax])}]]
foreach arm {horizontal_arm north_arm south_arm} {
  lassign [set $arm] x0 y0 x1 y1
  if { $x1 <= $x0 || $y1 <= $y0 } {
    error "the lanes leave no $arm"
  }
}

# CELL ORIGIN
proc is_buffer { master } {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc origin { name } {
  if { [regexp {^(clkbuf|clock_|sram_clock)} $name] } {
    return clock
  }
  if { [regexp {^lane_input_(north|south)} $name] } {
    return branch
  }
  if { [regexp {^(eco_)?hold\d} $name] } {
    return hold
  }
  if { [regexp {^(rebuffer|load_slew|wire|max_length|max_cap|fanout|split)\d} $name] } {
    return repair
  }
  if { [regexp {^remap\d} $name] } {
    return rebuilt
  }
  if { [regexp {^(input|output)\d} $name] } {
    return port
  }
  if { [regexp {^(u_|_\d)} $name] || [regexp {[$\\]} $name] } {
    return synthesis
  }
  return layout
}

proc walked { instance } {
  set master [$instance getMaster]
  return [expr {[is_buffer $master] && [origin [$instance getName]] != "clock"}]
}

proc area_of { instance } {
  set master [$instance getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $::scale / $::scale}]
}

proc unit_of { instance } {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if { $master == $::lane_master } {
    return $name
  }
  if { [string match TIE* $master] } {
    return "tie cell"
  }
  if { [is_buffer [$instance getMaster]] && [origin $name] == "clock" } {
    return "clock tree"
  }
  if { [regexp {^(?:clock_gate_\d+_)?(u_[A-Za-z0-9_]+)} $name -> unit] } {
    return $unit
  }
  return "top logic"
}

proc interface_of { pin } {
  foreach prefix {cfg_ lin_ note_ comb_req_ comb_rsp_ lout_} {
    if { [string match $prefix* $pin] } {
      return $prefix
    }
  }
  if { [regexp {^(scan_in|scan_out|scan_en|test_mode)(\[|$)} $pin] } {
    return scan
  }
  return other
}
set interfaces {cfg_ lin_ note_ comb_req_ comb_rsp_ lout_ scan other}

proc iterm_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc bterm_point { bterm } {
  lassign [$bterm getFirstPinLocation] found x y
  if { !$found } {
    error "port [$bterm getName] has no pin shape"
  }
  return [list $x $y]
}

proc signal_input { instance } {
  foreach iterm [$instance getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  error "[$instance getName] has no signal input"
}

proc signal_output { instance } {
  foreach iterm [$instance getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$instance getName] has no signal output"
}

proc end_of_iterm { iterm } {
  set instance [$iterm getInst]
  return [list [$instance getName]/[[$iterm getMTerm] getName] {*}[iterm_point $iterm] [unit_of $instance]]
}

# Upstream walk, with the far end as name, x, y and unit
proc walk_up { net } {
  set buffers {}
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] in {INPUT INOUT} } {
          return [list $buffers [list [$bterm getName] {*}[bterm_point $bterm] ports]]
        }
      }
      return [list $buffers {}]
    }
    set instance [$driver getInst]
    if { ![walked $instance] } {
      return [list $buffers [end_of_iterm $driver]]
    }
    lappend buffers $instance
    set net [[signal_input $instance] getNet]
    if { $net == "NULL" } {
      return [list $buffers {}]
    }
  }
}

# Downstream walk
proc walk_down { net } {
  set buffers {}
  set ends {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set instance [$iterm getInst]
      if { [walked $instance] } {
        lappend buffers $instance
        set next [[signal_output $instance] getNet]
        if { $next != "NULL" } {
          lappend queue $next
        }
      } else {
        lappend ends [end_of_iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] in {OUTPUT INOUT} } {
        lappend ends [list [$bterm getName] {*}[bterm_point $bterm] ports]
      }
    }
  }
  return [list $buffers $ends]
}

proc add { table_name key value } {
  upvar $table_name table
  if { [dict exists $table $key] } {
    dict set table $key [expr {[dict get $table $key] + $value}]
  } else {
    dict set table $key $value
  }
}

proc value { table key {fallback 0} } {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $fallback}]
}

# LANE PIN WALKS
# An input pin is walked up to its driver and an output pin down to its loads. The buffers on the
# way take the pin's lane and interface, and the tree's root takes the interface.
set pins {}
set buffer_interfaces {}
set buffer_lanes {}
set root_interfaces {}
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set interface [interface_of $pin]
    if { [$iterm isInputSignal] } {
      lassign [walk_up $net] buffers end
      set ends [expr {$end == "" ? {} : [list $end]}]
    } elseif { [$iterm isOutputSignal] } {
      lassign [walk_down $net] buffers ends
    } else {
      error "$lane_name/$pin is neither input nor output"
    }
    foreach buffer $buffers {
      dict set buffer_interfaces [$buffer getName] $interface 1
      dict set buffer_lanes [$buffer getName] $lane_name 1
    }
    set root [expr {[$iterm isInputSignal] ? [lindex $end 0] : "$lane_name/$pin"}]
    if { $root != "" } {
      dict set root_interfaces $root $interface 1
    }
    lappend pins [list $lane_name $pin $interface {*}[iterm_point $iterm] $ends]
  }
}
if { [llength $pins] == 0 } {
  error "no lane pin is connected in $database"
}

# BUFFERS BY ORIGIN
# A buffer counts twice: by the lane pins whose path to the far end it lies on, and by the lane
# pins anywhere in its tree, which takes in the branches to other loads.
proc single { table name several } {
  if { ![dict exists $table $name] } {
    return "no lane pin"
  }
  if { [dict size [dict get $table $name]] > 1 } {
    return $several
  }
  return [lindex [dict keys [dict get $table $name]] 0]
}

set origins {repair rebuilt hold port branch clock layout synthesis}
set origin_count {}
set origin_area {}
set group_count {}
set group_area {}
set lane_count {}
set lane_area {}
set matrix_area {}
set root_of {}
set unit_count {}
set unit_area {}
foreach instance [$block getInsts] {
  if { ![is_buffer [$instance getMaster]] } {
    continue
  }
  set name [$instance getName]
  set kind [origin $name]
  set area [area_of $instance]
  add origin_count $kind 1
  add origin_area $kind $area
  if { $kind == "clock" } {
    continue
  }
  set group [single $buffer_interfaces $name several]
  set lane_group [single $buffer_lanes $name "several lanes"]
  add group_count [list $group $kind] 1
  add group_area [list $group $kind] $area
  add lane_count [list $lane_group $kind] 1
  add lane_area [list $lane_group $kind] $area
  if { $kind == "repair" } {
    add matrix_area [list $lane_group $group] $area
  }

  # Root of the buffer's tree
  if { ![dict exists $root_of $name] } {
    set input [[signal_input $instance] getNet]
    lassign [expr {$input == "NULL" ? [list [list $instance] {}] : [walk_up $input]}] chain end
    foreach buffer [list $instance {*}$chain] {
      dict set root_of [$buffer getName] [lindex $end 0]
    }
  }
  set root [dict get $root_of $name]
  set tree_group [single $root_interfaces $root several]
  add group_count [list $tree_group $kind tree] 1
  add group_area [list $tree_group $kind tree] $area
  if { $tree_group == "no lane pin" && $kind == "repair" } {
    set slash [string last / $root]
    set driver [$block findInst [string range $root 0 [expr {$slash - 1}]]]
    set unit [expr {$root == "" ? "undriven" : $slash < 0 || $driver == "NULL" ? "ports" : [unit_of $driver]}]
    add unit_count $unit 1
    add unit_area $unit $area
  }
}

# Header
set report [open $output.part w]
puts $report "Floorplan measures of $database"
puts $report "Route guides: [expr {$guide == "" ? "none, so nets are judged by their pins' boxes" : $guide}]"
foreach lane $lanes {
  set box [$lane getBBox]
  puts $report [format "%-8s %-5s %8.3f %8.3f %8.3f %8.3f" [$lane getName] [$lane getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach arm {horizontal_arm north_arm south_arm} {
  lassign [set $arm] x0 y0 x1 y1
  puts $report [format "%-15s x %8.3f to %8.3f um, y %8.3f to %8.3f um" [string map {_ " "} $arm] \
    [um $x0] [um $x1] [um $y0] [um $y1]]
}
puts $report [format "Centre line x = %.3f um" [um $centre_x]]

puts $report "\nA. BUFFERS AND INVERTERS"
puts $report "\nBy origin (repair: rebuffer, load_slew, wire, max_length, max_cap, fanout, split; rebuilt: remap;"
puts $report "port: input and output; branch: lane_input_north and _south of the floorplan; clock: clkbuf,"
puts $report "clock_, sram_clock; layout: other names of the layout flow)"
puts $report [format "%-10s %8s %10s" origin cells area_um2]
set all_count 0
set all_area 0.0
foreach kind $origins {
  puts $report [format "%-10s %8d %10.2f" $kind [value $origin_count $kind] [value $origin_area $kind]]
  incr all_count [value $origin_count $kind]
  set all_area [expr {$all_area + [value $origin_area $kind]}]
}
puts $report [format "%-10s %8d %10.2f" all $all_count $all_area]

# Interface tables
set groups [list {*}$interfaces several "no lane pin"]
puts $report "\nBy the lane interface that the buffer serves (path: the buffer lies between a lane pin and"
puts $report "its far end; tree: a lane pin is anywhere in the buffer's tree; several: pins of more than one"
puts $report "interface; other: lane pins outside the named interfaces)"
puts $report [format "%-12s %6s %8s %6s %7s %6s %7s %5s %5s %5s %6s %8s" interface repair um2 hold um2 \
  branch um2 port remap synth tree tree_um2]
foreach group $groups {
  puts $report [format "%-12s %6d %8.2f %6d %7.2f %6d %7.2f %5d %5d %5d %6d %8.2f" $group \
    [value $group_count [list $group repair]] [value $group_area [list $group repair]] \
    [value $group_count [list $group hold]] [value $group_area [list $group hold]] \
    [value $group_count [list $group branch]] [value $group_area [list $group branch]] \
    [value $group_count [list $group port]] [value $group_count [list $group rebuilt]] \
    [value $group_count [list $group synthesis]] \
    [value $group_count [list $group repair tree]] [value $group_area [list $group repair tree]]]
}
puts $report "(repair, hold, branch, port, remap, synth: buffers on a lane pin's path by origin; tree: repair"
puts $report "buffers by the lane pins in their whole tree)"

puts $report "\nRepair buffers in trees without a lane pin, by the unit of the tree's driver"
puts $report [format "%-16s %7s %9s" unit repair repair_um2]
foreach unit [lsort [dict keys $unit_count]] {
  puts $report [format "%-16s %7d %9.2f" $unit [dict get $unit_count $unit] [dict get $unit_area $unit]]
}

# Lane tables
set lane_groups [list {*}[lmap lane $lanes { $lane getName }] "several lanes" "no lane pin"]
puts $report "\nBy lane"
puts $report [format "%-14s %7s %9s %6s %8s %6s %8s" lane repair repair_um2 hold hold_um2 branch br_um2]
foreach group $lane_groups {
  puts $report [format "%-14s %7d %9.2f %6d %8.2f %6d %8.2f" $group \
    [value $lane_count [list $group repair]] [value $lane_area [list $group repair]] \
    [value $lane_count [list $group hold]] [value $lane_area [list $group hold]] \
    [value $lane_count [list $group branch]] [value $lane_area [list $group branch]]]
}

puts $report "\nRepair buffer area by lane and interface (um2)"
puts -nonewline $report [format "%-14s" lane]
foreach group [lrange $groups 0 end-1] {
  puts -nonewline $report [format " %9s" $group]
}
puts $report ""
foreach lane_group [lrange $lane_groups 0 end-1] {
  puts -nonewline $report [format "%-14s" $lane_group]
  foreach group [lrange $groups 0 end-1] {
    puts -nonewline $report [format " %9.2f" [value $matrix_area [list $lane_group $group]]]
  }
  puts $report ""
}

# BUS LENGTHS
# A pin with several loads takes their centroid as its far end. Tie cells and undriven pins
# are counted but left out of the distances.
set bus {}
set bus_units {}
foreach entry $pins {
  lassign $entry lane_name pin interface x y ends
  set key [list $lane_name $interface]
  add bus $key,pins 1
  set live [lmap end $ends { expr {[lindex $end 3] == "tie cell" ? [continue] : $end} }]
  if { [llength $ends] == 0 } {
    add bus $key,undriven 1
    continue
  }
  if { [llength $live] == 0 } {
    add bus $key,tied 1
    continue
  }
  set end_x [expr {[tcl::mathop::+ {*}[lmap end $live { lindex $end 1 }]] / double([llength $live])}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap end $live { lindex $end 2 }]] / double([llength $live])}]
  add bus $key,measured 1
  add bus $key,pin_x $x
  add bus $key,pin_y $y
  add bus $key,end_x $end_x
  add bus $key,end_y $end_y
  set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
  add bus $key,distance $distance
  if { $distance > [value $bus $key,longest] } {
    dict set bus $key,longest $distance
  }
  foreach end $live {
    add bus_units [list {*}$key [lindex $end 3]] 1
  }
}

puts $report "\nB. BUS LENGTHS"
puts $report "\nPer lane and interface: centroid of the far ends (registers or logic past the buffers) to the"
puts $report "centroid of the pins, Manhattan; mean and longest per-bit distance from a pin to its own far end"
puts $report [format "%-8s %-10s %5s %5s %5s %8s %8s %8s %8s %9s %9s %9s" lane interface pins tied open \
  end_x end_y pin_x pin_y centroid mean_bit longest]
foreach lane $lanes {
  foreach interface $interfaces {
    set key [list [$lane getName] $interface]
    if { ![dict exists $bus $key,pins] } {
      continue
    }
    set count [value $bus $key,measured]
    if { $count == 0 } {
      puts $report [format "%-8s %-10s %5d %5d %5d %8s %8s %8s %8s %9s %9s %9s" {*}$key [dict get $bus $key,pins] \
        [value $bus $key,tied] [value $bus $key,undriven] - - - - - - -]
      continue
    }
    set end_x [expr {[dict get $bus $key,end_x] / $count}]
    set end_y [expr {[dict get $bus $key,end_y] / $count}]
    set pin_x [expr {[dict get $bus $key,pin_x] / $count}]
    set pin_y [expr {[dict get $bus $key,pin_y] / $count}]
    puts $report [format "%-8s %-10s %5d %5d %5d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f" {*}$key \
      [dict get $bus $key,pins] [value $bus $key,tied] [value $bus $key,undriven] \
      [um $end_x] [um $end_y] [um $pin_x] [um $pin_y] \
      [um [expr {abs($end_x - $pin_x) + abs($end_y - $pin_y)}]] [um [expr {[dict get $bus $key,distance] / $count}]] \
      [um [dict get $bus $key,longest]]]
  }
}

puts $report "\nUnits of the far ends (ends per unit; an output pin counts each of its loads)"
foreach lane $lanes {
  foreach interface $interfaces {
    set key [list [$lane getName] $interface]
    set units {}
    dict for {unit_key count} $bus_units {
      if { [lrange $unit_key 0 1] == $key } {
        lappend units [list [lindex $unit_key 2] $count]
      }
    }
    if { [llength $units] == 0 } {
      continue
    }
    set units [lsort -integer -decreasing -index 1 $units]
    puts $report [format "%-8s %-10s %s" {*}$key [join [lmap unit $units { join $unit " " }] ", "]]
  }
}

# POWER WORD
proc end_kind { iterm } {
  set instance [$iterm getInst]
  if { [[$instance getMaster] getName] == $::lane_master } {
    return lanes
  }
  if { [string match u_combine.u_mul.* [$instance getName]] } {
    return multiplier
  }
  return other
}

proc word_trees { registers } {
  set result {}
  set own_kinds {}
  foreach register $registers {
    foreach output [$register getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      set order {}
      set children {}
      set own {}
      set queue [list [list [$output getNet] ""]]
      while { [llength $queue] > 0 } {
        set queue [lassign $queue item]
        lassign $item net parent
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set instance [$iterm getInst]
          if { [walked $instance] } {
            set name [$instance getName]
            lappend order $instance
            dict lappend children $parent $name
            set next [[signal_output $instance] getNet]
            if { $next != "NULL" } {
              lappend queue [list $next $name]
            }
          } else {
            set kind [end_kind $iterm]
            dict set own $parent $kind 1
            add result ends,$kind 1
          }
        }
        if { [llength [$net getBTerms]] > 0 } {
          dict set own $parent other 1
          add result ends,other [llength [$net getBTerms]]
        }
      }
      foreach instance [lreverse $order] {
        set name [$instance getName]
        set kinds [expr {[dict exists $own $name] ? [dict keys [dict get $own $name]] : {}}]
        foreach child [value $children $name {}] {
          lappend kinds {*}[value $own_kinds $child {}]
        }
        set kinds [lsort -unique $kinds]
        dict set own_kinds $name $kinds
        set label [expr {[llength $kinds] == 0 ? "none" : [join $kinds +]}]
        set kind [origin $name]
        set group [expr {$kind in {repair hold branch synthesis} ? $kind : "other layout"}]
        add result [list $label $group count] 1
        add result [list $label $group area] [area_of $instance]
      }
    }
  }
  return $result
}

puts $report "\nC. REGISTERS OF THE COMBINE UNIT'S POWER WORD"
foreach {word pattern} {power {^u_combine\.power\\?\[} power_response {^u_combine\.power_response\\?\[}} {
  set registers {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if { [string match u_combine.power* $name] && [regexp $pattern $name] \
        && [regexp {^(DFF|SDF|ASYNC)} [[$instance getMaster] getName]] } {
      lappend registers $instance
    }
  }
  if { [llength $registers] == 0 } {
    if { $word == "power" } {
      error "no register u_combine.power\[i\] in $database"
    }
    puts $report "\nu_combine.$word: no such register in this database"
    continue
  }
  set trees [word_trees $registers]
  puts $report "\nu_combine.$word: [llength $registers] registers; ends of their trees: lane pins\
    [value $trees ends,lanes], multiplier pins [value $trees ends,multiplier], other [value $trees ends,other]"
  puts $report "Buffers and inverters by the kinds of ends below them"
  puts $report [format "%-24s %-13s %7s %10s" ends origin cells area_um2]
  set labels [lsort -unique [lmap key [dict keys $trees] { expr {[llength $key] == 3 ? [lindex $key 0] : [continue]} }]]
  set word_count 0
  set word_area 0.0
  foreach label $labels {
    foreach group {repair hold branch synthesis "other layout"} {
      set count [value $trees [list $label $group count]]
      if { $count == 0 } {
        continue
      }
      set area [dict get $trees [list $label $group area]]
      puts $report [format "%-24s %-13s %7d %10.2f" $label $group $count $area]
      incr word_count $count
      set word_area [expr {$word_area + $area}]
    }
  }
  puts $report [format "%-24s %-13s %7d %10.2f" all "" $word_count $word_area]
}

# NET KINDS
# As the arm diagnosis counts them, by the pins at the ends of the net's buffer tree. The kind is
# kept for every net of the tree, since the scan enable's tree alone holds hundreds.
proc tree_ends { net } {
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  set ends {}
  set ports {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set instance [$iterm getInst]
      if { ![walked $instance] } {
        lappend ends $iterm
        continue
      }
      foreach other [$instance getITerms] {
        set next [$other getNet]
        if { $next == "NULL" || [$next getSigType] in {POWER GROUND} || [dict exists $seen [$next getName]] } {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $ends $ports [dict keys $seen]]
}

set kind_of_net {}
proc net_kind { net } {
  set name [$net getName]
  if { [$net getSigType] == "CLOCK" || [regexp {^(clknet_|clk_|clock_|sram_clock)} $name] } {
    return [list clock ""]
  }
  if { ![dict exists $::kind_of_net $name] } {
    lassign [tree_ends $net] ends ports nets
    set kind [tree_kind $ends $ports]
    foreach member $nets {
      dict set ::kind_of_net $member $kind
    }
  }
  return [dict get $::kind_of_net $name]
}

proc tree_kind { ends ports } {
  set lane_pin ""
  set kinds {}
  set loads 0
  set scan_loads 0
  set reset_loads 0
  foreach iterm $ends {
    set pin [[$iterm getMTerm] getName]
    set instance [[$iterm getInst] getName]
    if { ![$iterm isOutputSignal] } {
      incr loads
      if { $pin in {SI SE} || [regexp {^(scan_in|scan_en|test_mode)} $pin] } {
        incr scan_loads
      }
      if { $pin in {RESETN SETN} || [regexp {^rst} $pin] } {
        incr reset_loads
      }
    }
    if { [[[$iterm getInst] getMaster] getName] == $::lane_master && $lane_pin == "" } {
      set lane_pin $pin
    }
    if { [string match u_ahb.* $instance] } {
      lappend kinds ahb
    }
    if { [string match u_resync.* $instance] } {
      lappend kinds resync
    }
  }
  if { $loads > 0 && $scan_loads == $loads } {
    lappend kinds scan
  }
  if { $loads > 0 && $reset_loads == $loads } {
    lappend kinds reset
  }
  foreach port $ports {
    if { [regexp {^(scan_|test_mode)} $port] } {
      lappend kinds scan
    } elseif { [regexp {^(rst|reset)} $port] } {
      lappend kinds reset
    } elseif { [regexp {^h[a-z]+(\[|$)} $port] } {
      lappend kinds ahb
    } elseif { [regexp {^rsync_} $port] } {
      lappend kinds resync
    }
  }
  foreach kind {scan reset} {
    if { $kind in $kinds } {
      return [list $kind ""]
    }
  }
  if { $lane_pin != "" } {
    return [list "lane pins" [interface_of $lane_pin]]
  }
  foreach kind {ahb resync} {
    if { $kind in $kinds } {
      return [list $kind ""]
    }
  }
  return [list other ""]
}

# ARM CROSSINGS
# Without guides a net runs through a vertical arm if a pin lies in it, or if its pins' box
# overlaps the arm's width and reaches from the horizontal arm past the arm's half height. A box
# that must reach the arm's far end would miss the lane pins there, which sit inside the lane.
proc overlaps { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
}

set crossing {}
set north_nets {}
set south_nets {}
set along {}
if { $guide != "" } {
  set gcells [$block getGCellGrid]
  if { $gcells == "NULL" || [llength [$gcells getGridY]] < 2 } {
    error "$database has no gcell grid to go with $guide"
  }
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  set step [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if { [lindex $grid_x 1] - [lindex $grid_x 0] != $step } {
    error "$database has gcells that are not square"
  }
  set arm_x0 [expr {min([lindex $north_arm 0], [lindex $south_arm 0])}]
  set arm_x1 [expr {max([lindex $north_arm 2], [lindex $south_arm 2])}]
  set window_x0 [lindex $grid_x 0]
  set window_x1 [$die xMax]
  foreach x $grid_x {
    if { $x <= $arm_x0 } {
      set window_x0 $x
    }
    if { $x >= $arm_x1 && $x < $window_x1 } {
      set window_x1 $x
    }
  }
  set vertical_layers {}
  foreach layer [[$block getTech] getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getDirection] == "VERTICAL" } {
      lappend vertical_layers [$layer getName]
    }
  }

  # Guide file
  set stream [open $guide]
  set net ""
  set parsed 0
  set guide_nets 0
  set span {}
  set window_gcells {}
  while { [gets $stream line] >= 0 } {
    if { [scan $line "%d %d %d %d %s" gx0 gy0 gx1 gy1 layer] == 5 } {
      incr parsed
      if { [overlaps $horizontal_arm $gx0 $gy0 $gx1 $gy1] } {
        if { [dict exists $span $net] } {
          lassign [dict get $span $net] low high
          dict set span $net [list [expr {min($low, $gx0)}] [expr {max($high, $gx1)}]]
        } else {
          dict set span $net [list $gx0 $gx1]
        }
      }
      foreach arm {north south} {
        if { [overlaps [set ${arm}_arm] $gx0 $gy0 $gx1 $gy1] } {
          dict set ${arm}_nets $net 1
          if { $layer in $vertical_layers && $gy1 - $gy0 > $step } {
            dict set along $arm,$net 1
          }
        }
      }
      if { $layer in {M6 M7} && $gx1 > $window_x0 && $gx0 < $window_x1 } {
        for {set x [expr {max($gx0, $window_x0)}]} {$x < min($gx1, $window_x1)} {incr x $step} {
          for {set y $gy0} {$y < $gy1} {incr y $step} {
            dict set window_gcells $layer $x $y $net 1
          }
        }
      }
    } elseif { [regexp {^\s*([^\s()]+)\s*$} $line -> name] } {
      set net $name
      incr guide_nets
    } elseif { [string trim $line] ni {( ) ""} } {
      error "$guide: unparsed line '$line'"
    }
  }
  close $stream
  if { $parsed == 0 } {
    error "$guide holds no guide"
  }
  dict for {name range} $span {
    lassign $range low high
    if { $low < $centre_x && $high > $centre_x } {
      dict set crossing $name 1
    }
  }
} else {
  lassign $north_arm north_x0 north_y0 north_x1 north_y1
  lassign $south_arm south_x0 south_y0 south_x1 south_y1
  lassign $horizontal_arm arm_x0 arm_y0 arm_x1 arm_y1
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set points [lmap iterm [$net getITerms] { iterm_point $iterm }]
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        lappend points [list $x $y]
      }
    }
    if { [llength $points] < 2 } {
      continue
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set name [$net getName]
    if { $x0 < $centre_x && $x1 > $centre_x && $y1 >= $arm_y0 && $y0 <= $arm_y1 } {
      dict set crossing $name 1
    }
    foreach arm {north south} {
      set inside 0
      foreach point $points {
        lassign $point x y
        if { $x >= [set ${arm}_x0] && $x <= [set ${arm}_x1] && $y >= [set ${arm}_y0] && $y <= [set ${arm}_y1] } {
          set inside 1
        }
      }
      set half [expr {([set ${arm}_y0] + [set ${arm}_y1]) / 2}]
      set reaches [expr {$arm == "north" ? $y0 < $north_y0 && $y1 > $half : $y1 > $south_y1 && $y0 < $half}]
      if { $inside || ($reaches && $x1 >= [set ${arm}_x0] && $x0 <= [set ${arm}_x1]) } {
        dict set ${arm}_nets $name 1
      }
    }
  }
}

proc count_kinds { names along_prefix } {
  set counts {}
  foreach name $names {
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      error "guide net $name is not in the database"
    }
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [net_kind $net] kind interface
    add counts [list $kind all] 1
    if { $along_prefix != "" && [dict exists $::along $along_prefix,$name] } {
      add counts [list $kind along] 1
    }
    if { $interface != "" } {
      add counts [list interface $interface] 1
    }
  }
  return $counts
}

puts $report "\nD. NETS ACROSS THE VERTICAL ARM"
if { $guide != "" } {
  puts $report "\nRoute guides read: $parsed boxes of $guide_nets nets"
}
set kinds {"lane pins" ahb resync scan reset clock other}
foreach {title names prefix} [list \
    "Nets that cross the centre line inside the horizontal arm" [dict keys $crossing] "" \
    "Nets through the vertical arm between the north lanes" [dict keys $north_nets] north \
    "Nets through the vertical arm between the south lanes" [dict keys $south_nets] south] {
  set counts [count_kinds $names $prefix]
  puts $report "\n$title: [llength $names]"
  if { $prefix != "" && $guide != "" } {
    puts $report "(along: nets with a guide on a vertical layer taller than one gcell in the arm)"
    puts $report [format "%-12s %8s %8s" kind nets along]
  } else {
    puts $report [format "%-12s %8s" kind nets]
  }
  foreach kind $kinds {
    if { $prefix != "" && $guide != "" } {
      puts $report [format "%-12s %8d %8d" $kind [value $counts [list $kind all]] [value $counts [list $kind along]]]
    } else {
      puts $report [format "%-12s %8d" $kind [value $counts [list $kind all]]]
    }
  }
  puts $report "Lane pin nets by interface: [join [lmap interface $interfaces { \
    expr {[dict exists $counts [list interface $interface]] ? "$interface [dict get $counts [list interface $interface]]" : [continue]} }] {, }]"
}

# CENTRE WINDOWS
# Guide use on M6 and M7 in windows 13 um tall across the vertical arms' width, along the centre
# line, because the clock trunk on M7 there needs two free M6 tracks to change track. The windows
# are laid from each edge of the horizontal arm, so that the feet of both vertical arms get one,
# and the remainder of the arm's height, under 13 um, is left in its middle.
if { $guide != "" } {
  set window [expr {round(13.0 * $scale)}]
  lassign $horizontal_arm - arm_y0 - arm_y1
  set windows {}
  for {set y $arm_y1} {$y + $window <= [$die yMax]} {incr y $window} {
    lappend windows [list $y [expr {$y + $window}] north]
  }
  set count [expr {($arm_y1 - $arm_y0) / $window}]
  for {set index 0} {$index < $count} {incr index} {
    if { $index < $count / 2 } {
      set y [expr {$arm_y1 - ($index + 1) * $window}]
    } else {
      set y [expr {$arm_y0 + ($index - $count / 2) * $window}]
    }
    lappend windows [list $y [expr {$y + $window}] horizontal]
  }
  for {set y $arm_y0} {$y - $window >= [$die yMin]} {incr y -$window} {
    lappend windows [list [expr {$y - $window}] $y south]
  }
  set windows [lsort -integer -decreasing -index 0 $windows]

  set tech [$block getTech]
  set m6_grid [$block findTrackGrid [$tech findLayer M6]]
  set m7_grid [$block findTrackGrid [$tech findLayer M7]]
  if { $m6_grid == "NULL" || $m7_grid == "NULL" } {
    error "$database has no M6 or M7 tracks"
  }
  set m6_tracks [$m6_grid getGridY]
  set m7_tracks [llength [lmap x [$m7_grid getGridX] { expr {$x >= $window_x0 && $x < $window_x1 ? $x : [continue]} }]]

  puts $report [format "\nM6 and M7 guides across the arms' width (x %.3f to %.3f um, %d M7 tracks), windows 13 um tall" \
    [um $window_x0] [um $window_x1] $m7_tracks]
  puts $report "(m6_worst: guide gcells of the fullest gcell column in the window, against the window's M6 tracks;"
  puts $report "m7_worst: guide gcells of the fullest gcell row in the window, against the M7 tracks of its width)"
  puts $report [format "%-10s %8s %8s %9s %8s %7s %8s %7s" region y0 y1 m6_tracks m6_worst m6_use m7_worst m7_use]
  foreach entry $windows {
    lassign $entry y0 y1 region
    set tracks [llength [lmap y $m6_tracks { expr {$y >= $y0 && $y < $y1 ? $y : [continue]} }]]
    set columns {}
    set rows {}
    foreach layer {M6 M7} {
      if { ![dict exists $window_gcells $layer] } {
        continue
      }
      dict for {x column} [dict get $window_gcells $layer] {
        dict for {y nets} $column {
          if { $y + $step <= $y0 || $y >= $y1 } {
            continue
          }
          if { $layer == "M6" } {
            add columns $x [dict size $nets]
          } else {
            add rows $y [dict size $nets]
          }
        }
      }
    }
    set m6 [tcl::mathfunc::max 0 {*}[dict values $columns]]
    set m7 [tcl::mathfunc::max 0 {*}[dict values $rows]]
    puts $report [format "%-10s %8.2f %8.2f %9d %8d %6.1f%% %8d %6.1f%%" $region [um $y0] [um $y1] $tracks $m6 \
      [expr {$tracks ? 100.0 * $m6 / $tracks : 0}] $m7 [expr {$m7_tracks ? 100.0 * $m7 / $m7_tracks : 0}]]
  }
}

puts $report [format "\nMeasured in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
file rename -force $output.part $output
puts "wrote $output"
