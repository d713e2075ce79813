# One corner a session, named by CORNERS: with several loaded, every view took the slow
# corner's clock-to-output. The constraints are read afresh with SDC_VIEWS set, which
# leaves out the driving cell that would be counted into every arc, and the stage's own
# SDC is not read, because write_sdc names the slow library in it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(VIEWS_STAGE).spef

# TIMING VIEW
# The source latency outside the block belongs to the level above.
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
