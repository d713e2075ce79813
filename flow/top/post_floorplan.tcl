# BARRED THRESHOLD
# The floorplan's timing repair swaps cells to their RVT twins although the don't-use list bars
# them (trial T6: 18,712 cells, whose flops then broke the clock slew limit), so each goes back
# to its LVT twin before the flops become scan flops.
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_R $name] || [string match ICG* $name] } {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]L]
  if { $twin == "NULL" } {
    utl::error FLW 914 "[$inst getName] is $name, which has no LVT twin."
  }
  $inst swapMaster $twin
  incr restored
}
utl::info FLW 915 "Returned $restored cells from RVT to LVT."

source [file join [file dirname [info script]] .. common scan_replace.tcl]

# CLOCK GATE TEST ENABLES
# Synthesis leaves the test enable of the clock gates that it infers tied low. Each is tied to
# scan_en instead, so that the registers behind a gate shift in both scan modes.
set tied 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] == $enable_net } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  incr tied

  # A gate's output is a clock, which the placer does not pull on: its registers may stand beside
  # different lanes, and the tree step gives them copies of the gate.
  set output [[$inst findITerm GCLK] getNet]
  if { $output != "NULL" } {
    $output setSigType CLOCK
  }
}
utl::info FLW 913 "Tied the test enable of $tied clock gates to scan_en."
