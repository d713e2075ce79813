source [file join [file dirname [info script]] sram_clocks.tcl]

# TIMING REPAIR
# The flow reads the SDC only before the tree, so it is read again here to time the
# propagated clocks that the constraints set once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# SCAN ENABLE TREE
# Case analysis holds scan_en and test_mode constant in both modes, so the repair skips their nets,
# but sign-off holds the slew of those nets to the limit as well. Their trees are repaired once with
# the constants lifted, and the constraints are read again after.
# The later sizing for area sees no timing on these constant nets and shrank the tree's buffers
# (242 ps of slew on the routed lane), so the tree is kept as repaired here, with a margin for
# the routed wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25
foreach cell [get_fanout -from [get_ports {scan_en test_mode}] -only_cells] {
  if { [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]] } {
    set_dont_touch $cell
  }
}
read_sdc $::env(TIMING_SDC_FILE)
detailed_placement
check_placement
