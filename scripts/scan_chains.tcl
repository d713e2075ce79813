source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# DESIGN
# Only connectivity is needed, so one corner's Liberty serves.
set level $::env(CHECK_LEVEL)
set design [expr {$level == "top" ? "tlsrx" : "tlsrx_lane"}]
set netlist [require_file $::env(CHECK_NETLIST)]
if { [info exists ::env(CHECK_LEFS)] } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef [require_file $lef]
  }
}
read_corner_libraries TT

# LANE OUTPUTS
# Inside a lane, a scan output port can share its net with the cell that drives it under that
# cell's name. The lane is linked alone first to learn those nets, so that a chain traced at the
# top can step from the net inside a lane to the net outside its port.
set boundary [dict create]
if { $level == "top" } {
  read_verilog [require_file $::env(LANE_NETLIST)]
  link_design tlsrx_lane
  set lane_nets [dict create]
  foreach port [get_ports scan_out*] {
    dict set lane_nets [get_full_name $port] [get_full_name [net_of $port]]
  }
}
read_verilog $netlist
link_design $design
if { $level == "top" } {
  foreach lane [lane_instances $netlist tlsrx_lane] {
    dict for {port inner} $lane_nets {
      set outer [get_nets -quiet -of_objects [get_pins [exact $lane/$port]]]
      dict set boundary $lane/$inner $outer
    }
  }
}
set output $::env(SCAN_INCLUDE)
file delete -force $output

# CHAIN TRACE
# From a driver, every load reached through buffers and inverters, with the inversion on the
# way. Only scan inputs of flip-flops and scan output ports end a step. Other loads are the
# functional fan-out of the same flip-flop and are passed over.
set scan_out_nets [dict create]
foreach port [get_ports scan_out*] {
  set net [net_of $port]
  if { [llength $net] > 0 } {
    dict set scan_out_nets [get_full_name $net] [get_full_name $port]
  }
}

# A chain enters a hierarchical instance on the net that bears the pin's name inside it, and
# leaves a lane on the net outside its scan output port.
proc next_stops { driver inverted } {
  set stops {}
  set queue [list [list [net_of $driver] $inverted]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net parity
    if { [llength $net] == 0 || [dict exists $seen [get_full_name $net]] } {
      continue
    }
    set net_name [get_full_name $net]
    dict set seen $net_name 1
    if { [dict exists $::scan_out_nets $net_name] } {
      lappend stops [list port [dict get $::scan_out_nets $net_name] $parity]
    }
    if { [dict exists $::boundary $net_name] } {
      lappend queue [list [dict get $::boundary $net_name] $parity]
    }

    foreach pin [get_pins -quiet -of_objects $net] {
      set instance [$pin instance]
      if { $instance == "NULL" } {
        continue
      }
      set library_cell [get_lib_cells -quiet -of_objects $instance]
      if { [llength $library_cell] == 0 } {
        if { [get_property $pin direction] == "input" } {
          lappend queue [list [get_nets -quiet [exact [get_full_name $pin]]] $parity]
        } else {
          lappend queue [list [get_nets -quiet -of_objects $pin] $parity]
        }
        continue
      }
      if { [get_property $pin direction] != "input" } {
        continue
      }
      set output [get_pins -of_objects $instance -filter "direction == output"]
      if { [get_property $pin lib_pin_name] == "SI" } {
        lappend stops [list flop $instance $parity]
      } elseif { [get_property $library_cell is_buffer] } {
        lappend queue [list [get_nets -quiet -of_objects $output] $parity]
      } elseif { [get_property $library_cell is_inverter] } {
        lappend queue [list [get_nets -quiet -of_objects $output] [expr {!$parity}]]
      }
    }
  }
  return $stops
}

# CHAINS
# A chain inverts once at each flip-flop that it leaves through QN.
set chain_max 800
set failures {}
set chains {}
set on_chain [dict create]
set scan_ins [lsort -dictionary [lmap port [get_ports -quiet scan_in*] { get_full_name $port }]]
if { [llength $scan_ins] == 0 } {
  error "$design has no scan_in port"
}
foreach scan_in $scan_ins {
  set index [regsub {.*\[(\d+)\]$} $scan_in {\1}]
  set driver [get_ports $scan_in]
  set inverted 0
  set length 0
  set end ""
  while { 1 } {
    set stops [next_stops $driver $inverted]
    if { [llength $stops] != 1 } {
      set names [lmap stop $stops { get_full_name [lindex $stop 1] }]
      lappend failures "chain $index breaks after $length flip-flops: [llength $stops] next stops [lrange $names 0 3]"
      break
    }
    lassign [lindex $stops 0] kind object inverted
    if { $kind == "port" } {
      set end $object
      break
    }
    set name [get_full_name $object]
    if { [dict exists $on_chain $name] } {
      lappend failures "chain $index meets $name a second time"
      break
    }
    dict set on_chain $name $index
    incr length
    set outputs [get_pins -of_objects $object -filter "direction == output"]
    if { [llength $outputs] != 1 } {
      lappend failures "chain $index: $name has [llength $outputs] outputs"
      break
    }
    set driver $outputs
    if { [get_property $driver lib_pin_name] == "QN" } {
      set inverted [expr {!$inverted}]
    }
  }
  if { $end == "" } {
    continue
  }
  set out_index [regsub {.*\[(\d+)\]$} $end {\1}]
  if { $out_index != $index } {
    lappend failures "chain from $scan_in ends at $end"
  }
  lappend chains [list $index $length $inverted $end]
}

# Spare flip-flops, in the level and inside its lanes, are off the chains and counted apart.
set scan_flops 0
set spare_flops 0
foreach pin [get_pins -hierarchical -quiet */SI] {
  if { [string match spare_* [lindex [split [get_full_name [$pin instance]] /] end]] } {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

puts [format "%-6s %8s %8s  %s" chain length inverts end]
foreach chain $chains {
  lassign $chain index length inverted end
  puts [format "%-6s %8d %8s  %s" $index $length [expr {$inverted ? "yes" : "no"}] $end]
}
puts "[dict size $on_chain] of $scan_flops scan flip-flops are on a chain, and $spare_flops spare flip-flops are not"
foreach chain $chains {
  if { [lindex $chain 1] > $chain_max } {
    puts "note: chain [lindex $chain 0] is longer than the plan's $chain_max flip-flops"
  }
}

# INCLUDE FOR THE TESTBENCH
if { [llength $failures] == 0 } {
  set stream [open $output w]
  puts $stream "// Generated by scripts/scan_chains.tcl from $netlist."
  puts $stream "localparam int CHAINS = [llength $scan_ins];"
  set lengths [lmap chain [lsort -integer -index 0 $chains] { lindex $chain 1 }]
  set inversions [lmap chain [lsort -integer -index 0 $chains] { lindex $chain 2 }]
  puts $stream "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $stream "localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
  close $stream
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "SCAN CHAINS FAIL: [llength $failures] items"
  exit 1
}
puts "SCAN CHAINS FOUND: [llength $chains]"
