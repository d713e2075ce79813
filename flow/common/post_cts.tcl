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
