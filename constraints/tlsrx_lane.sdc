# MODE AND CORNER
# Sign-off sets SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE in each session. The flow exports the
# same names, and without them the lane is constrained for func at the slow corner.
proc sdc_setting {name fallback} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $fallback
}

set sdc_mode [sdc_setting SIGNOFF_MODE func]
if {$sdc_mode ni {func shift}} { error "SIGNOFF_MODE is $sdc_mode, not func or shift" }
set sdc_corner [sdc_setting SIGNOFF_CORNER SS]
switch -glob -- $sdc_corner {
  SS* - WC* { set sdc_role slow }
  FF* - BC* { set sdc_role fast }
  default   { set sdc_role typical }
}
set sdc_role [sdc_setting SIGNOFF_ROLE $sdc_role]
set shift [expr {$sdc_mode eq "shift"}]

# CLOCK
set core_period [expr {$shift ? 10000 : 943}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# LONG-LIFE RULES
source [file join [file dirname [info script]] long_life.sdc]

# TEST
# Scan enable and test mode are static in each mode and take its values.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# PORT DRIVE AND LOAD
# Views for the top are written with SDC_VIEWS set, because a driving cell on the clock port would
# be counted into every arc of the view.
if {![sdc_setting SDC_VIEWS 0]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 18 [all_outputs]

# BOUNDARY
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set boundary_in [expr {$shift ? 4000 : 220}]
set boundary_out [expr {$shift ? 4000 : 150}]

set_input_delay {*}$core -max $boundary_in [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $boundary_out [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
