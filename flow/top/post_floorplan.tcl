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
