source [file join [file dirname [info script]] steiner.tcl]
source [file join [file dirname [info script]] .. common pre_cts.tcl]

# GATED CLOCKS
# A clock gate drives its registers without a tree of its own, so that they come one gate's
# delay after the registers on the taps. Synthesis gives one gate to an enable that may load
# registers beside several lanes, so the registers of each gate are split into groups that lie
# within CLOCK_GATE_REACH of the group's first register, each group gets a copy of the gate,
# and each gate stands in the middle of its group. This comes before the trunk, so that each
# copy joins the register tap of its own place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]
set gates [lmap inst [$block getInsts] { expr { [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue] } }]
set copies 0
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
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
utl::info FLW 954 "Placed [llength $gates] clock gates and $copies copies beside their registers."

source [file join [file dirname [info script]] clock_trunk.tcl]

# The tree builder takes the register taps and the fabric clock.
set ::env(CTS_ARGS) [concat [list -clk_nets $::env(CTS_CLOCK_NETS)] $::env(CTS_ARGS)]
