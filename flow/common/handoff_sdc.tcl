# The constraints are read as sign-off reads them in the mode that SIGNOFF_MODE names, with the
# tree built and the extracted wires, so that each port delay is written against its reference.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_sdc -no_timestamp $::env(HANDOFF_OUT)
