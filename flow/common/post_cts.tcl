set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest flop that its own clock net reaches.
proc reaches_clock_net { iterm root } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { [$net getName] == $root } {
      return 1
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        lappend inputs $input
      }
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if { $clock_input != "NULL" } {
      set inputs [list $clock_input]
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Leaf nets are those of the tree buffers that drive flops; each takes one SRAM at most.
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set leaves [$net getName] $iterm
      }
    }
  }
}
foreach entry $::sram_clocks {
  lassign $entry sram root
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set near {}
  dict for {name driver} $leaves {
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend near [list $name $driver [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  set joined 0
  foreach candidate [lsort -integer -index 2 $near] {
    lassign $candidate name driver
    if { [reaches_clock_net $driver $root] } {
      [$sram findITerm clk] connect [$driver getNet]
      dict unset leaves $name
      set joined 1
      break
    }
  }
  if { !$joined } {
    [$sram findITerm clk] connect [$block findNet $root]
    utl::warn FLW 941 "[$sram getName] found no leaf of $root and stays on the clock root."
  }
}

# TIMING REPAIR
# The flow reads the SDC only before the tree, so it is read again here to time the
# propagated clocks that the constraints set once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
