# GATED CLOCKS
# A clock gate drives its registers without a tree of its own, so that they come one gate's
# delay after the registers on the taps. Synthesis gives one gate to an enable that may load
# registers beside several lanes, so the registers of each gate are split into groups that lie
# within CLOCK_GATE_REACH of the group's first register, each group gets a copy of the gate,
# and each gate stands in the middle of its group. A group of fewer than CLOCK_GATE_LEAST
# registers joins the nearest other group of its gate within twice the reach instead. This comes
# before the chains are stitched, which keep each gate's registers together, and before the
# trunk, where each copy joins the register tap of its own place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]
set gates [lmap inst [$block getInsts] { expr { [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue] } }]
set copies 0

proc group_centre { group } {
  set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc compare_size { a b } {
  return [expr {[llength $b] - [llength $a]}]
}

foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set groups {}
  while { [llength $sinks] > 0 } {
    lassign [[[lindex $sinks 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set sinks $rest
  }
  set groups [lsort -command compare_size $groups]
  set kept {}
  foreach group $groups {
    set target -1
    if { [llength $group] < $::env(CLOCK_GATE_LEAST) } {
      lassign [group_centre $group] x y
      set best [expr {2 * $reach}]
      set index 0
      foreach other $kept {
        lassign [group_centre $other] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if { $distance <= $best } {
          set best $distance
          set target $index
        }
        incr index
      }
    }
    if { $target < 0 } {
      lappend kept $group
    } else {
      lset kept $target [concat [lindex $kept $target] $group]
    }
  }
  set groups $kept
  set index 0
  foreach group $groups {
    if { $index == 0 } {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 954 "Placed [llength $gates] clock gates and $copies copies beside their registers."

# GATE NAMES
# The chains keep each gate's registers together and take the gates in the order of their
# names. Each gate's name gets a prefix that ranks it by its band of ten rows and then by x, so
# that every chain meets the gates of its stripe going upward.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ranked {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend ranked [list $inst [expr {$y / (10 * $row_height)}] $x]
  }
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -integer -index 1 $ranked]
set rank 0
foreach entry $ranked {
  set inst [lindex $entry 0]
  $inst rename [format "clock_gate_%04d_%s" $rank [$inst getName]]
  incr rank
}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
