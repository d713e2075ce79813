set block [ord::get_db_block]

proc port_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs { inst } {
  return [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" } {
      set net [$clock_pin getNet]
    } elseif { [llength [signal_inputs $inst]] == 1 } {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return "net [$net getName]"
    }
  }
  return "unknown"
}

# A scan_out is free while only buffers and a tie cell drive it.
proc tied_low { net } {
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { [string match TIE* [$master getName]] } {
      return 1
    }
    set inputs [signal_inputs [$driver getInst]]
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Removes the cells that drove a scan_out before it joined a chain.
proc remove_unloaded { net } {
  if { [llength [net_loads $net]] > 0 } {
    return
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    return
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return
    }
  }
  set inputs [lmap iterm [signal_inputs $inst] { $iterm getNet }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if { $input != "NULL" } {
      remove_unloaded $input
    }
  }
}

proc port_net { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE CHAIN PORTS
# A pair of chain ports is free when its scan_in drives nothing and its scan_out is
# held low, as the RTL leaves the ports that the layout wires. Ports that already
# carry a block's chain are left alone.
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match scan_in* $name] } {
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [net_loads $net]] == 0 } {
      dict set scan_inputs [port_index $name] $bterm
    }
  } elseif { [string match scan_out* $name] } {
    if { [tied_low [$bterm getNet]] } {
      dict set scan_outputs [port_index $name] $bterm
    }
  }
}
set chain_ports {}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  if { [dict exists $scan_outputs $index] } {
    set in_box [[dict get $scan_inputs $index] getBBox]
    lappend chain_ports [list [$in_box xMin] [dict get $scan_inputs $index] [dict get $scan_outputs $index]]
  }
}
set chain_ports [lsort -integer -index 0 $chain_ports]

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
if { [dict size $domains] == 0 } {
  utl::info FLW 920 "No scan flip-flops to stitch."
  return
}

# CHAINS PER DOMAIN
# Each clock domain gets chains of its own, of SCAN_MAX_CHAIN flops at most.
set limit $::env(SCAN_MAX_CHAIN)
set chain_count [dict create]
set needed 0
dict for {domain flops} $domains {
  set count [expr {max(1, int(ceil([llength $flops] / double($limit))))}]
  dict set chain_count $domain $count
  incr needed $count
}
if { $needed > [llength $chain_ports] } {
  utl::error FLW 921 "[dict size $domains] clock domains need $needed chains of at most\
    $limit flops, but only [llength $chain_ports] free scan port pairs exist."
}

# Spare ports go to the domain with the longest chains.
for { set spare [expr {[llength $chain_ports] - $needed}] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $chain_count $domain])}]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# Clock gate that drives a flop's clock pin directly, or nothing for a free-running flop.
proc clock_gate { inst } {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    return [[$driver getInst] getName]
  }
  return ""
}

# STITCH
# A domain is cut into vertical stripes of equal count, one a chain, and each stripe
# is walked upward in bands of ten rows, turning at every band. Tcl sorts are stable.
# The flops behind one clock gate follow each other in the chain, because a shift from
# a gated branch to a free one crossed the tree near its root, and its skew and derates
# cost a hold buffer on most such links. SDFH has only QN, so every chain inverts.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {10 * $row_height}]
set enable_net [[$block findBTerm scan_en] getNet]
set port_position 0
dict for {domain flops} $domains {
  set located [lmap inst $flops { list $inst {*}[inst_center $inst] }]
  set located [lsort -integer -index 1 $located]
  set stripes [dict get $chain_count $domain]
  set total [llength $located]
  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set first [expr {$stripe * $total / $stripes}]
    set last [expr {($stripe + 1) * $total / $stripes - 1}]
    set members {}
    foreach entry [lrange $located $first $last] {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend members [list $inst $row $key [clock_gate $inst]]
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    set members [lsort -index 3 $members]

    lassign [lindex $chain_ports $port_position] position scan_input scan_output
    incr port_position
    set previous [port_net $scan_input]
    foreach entry $members {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      if { [[$inst findITerm SE] getNet] == "NULL" } {
        [$inst findITerm SE] connect $enable_net
      }
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    set old_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if { $old_net != "NULL" } {
      remove_unloaded $old_net
    }
    utl::info FLW 922 "Chain [$scan_input getName] to [$scan_output getName]:\
      [llength $members] flops of clock $domain."
  }
}
