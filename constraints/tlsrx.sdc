# MODE AND CORNER
# Sign-off sets SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE in each session. The flow exports the
# same names, and without them the top is constrained for func at the slow corner.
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

# CLOCKS
set core_period [expr {$shift ? 10000 : 943}]
set fabric_period [expr {$shift ? 10000 : 2500}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# LONG-LIFE RULES
source [file join [file dirname [info script]] long_life.sdc]

# TEST
# Scan enable and test mode are static in each mode and take its values.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# PORT DRIVE AND LOAD
# Views are written with SDC_VIEWS set, because a driving cell on a clock port would be counted
# into every arc of the view.
if {![sdc_setting SDC_VIEWS 0]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# CLK_CORE: INGRESS
set budget [expr {$shift ? 4000 : 425}]
set_input_delay {*}$core -max $budget [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_flow* in_seq* in_len*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_flow* in_seq* in_len*}]
set_output_delay {*}$core -max $budget [get_ports {in_ready in_lane_ready*}]
set_output_delay {*}$core -min 0 [get_ports {in_ready in_lane_ready*}]

# CLK_CORE: EGRESS
set budget [expr {$shift ? 4000 : 380}]
set_input_delay {*}$core -max $budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max $budget [get_ports {out_valid out_data* out_sop out_eop out_bytes* out_flow* out_seq* out_plain* out_dup* out_status}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data* out_sop out_eop out_bytes* out_flow* out_seq* out_plain* out_dup* out_status}]

# CLK_CORE: RESYNC
set budget [expr {$shift ? 4000 : 470}]
set_input_delay {*}$core -max $budget [get_ports rsync_ready]
set_input_delay {*}$core -min 0 [get_ports rsync_ready]
set_output_delay {*}$core -max $budget [get_ports {rsync_valid rsync_data*}]
set_output_delay {*}$core -min 0 [get_ports {rsync_valid rsync_data*}]

# CLK_FABRIC: AHB-LITE
set budget [expr {$shift ? 4000 : 1100}]
set_input_delay {*}$fabric -max $budget [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_output_delay {*}$fabric -max $budget [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata*}]

# SCAN CHAINS
# The layout stitches each chain inside one clock domain and picks its ports by place, so the
# clock of a scan port is read from the registers that it reaches. Unstitched ports count as core.
proc scan_domain {ends} {
  foreach end $ends {
    foreach clock_pin [get_pins -of_objects [$end instance] -filter "is_register_clock == 1"] {
      if {"clk_fabric" in [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} { return fabric }
    }
  }
  return core
}

set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  if {[scan_domain [get_fanout -from $scan_in -endpoints_only]] eq "fabric" ||
      [scan_domain [get_fanin -to $scan_out -startpoints_only]] eq "fabric"} {
    set clock $fabric
    set budget [expr {$shift ? 4000 : $fabric_period / 2.0}]
  } else {
    set clock $core
    set budget [expr {$shift ? 4000 : $core_period / 2.0}]
  }
  set_input_delay {*}$clock -max $budget $scan_in
  set_input_delay {*}$clock -min 0 $scan_in
  set_output_delay {*}$clock -max $budget $scan_out
  set_output_delay {*}$clock -min 0 $scan_out
}

# In func scan_en is 0, so no flip-flop takes its scan input and a chain's last flip-flop drives
# scan_out for no one. The scan flip-flops' SI setup arc has no condition on SE, so case analysis
# keeps these paths, which cross the lanes from the north edge. Only their setup is cut; hold stays,
# and shift times them in full. scripts/scan_enable_check.py proves on the final netlists that
# every scan flip-flop and every lane follows scan_en through buffers only.
if {!$shift} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# RESETS
# In shift the reset pins are timed like any input. In func each is asynchronous and is bounded to
# half its clock's period at the asynchronous pins of the synchronizers, without a hold check. Its
# path through the test mux of each synchronizer is cut by test_mode, which is 0 in func.
if {$shift} {
  set_input_delay {*}$core -max 4000 [get_ports rst_core_n]
  set_input_delay {*}$core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$fabric -max 4000 [get_ports rst_fabric_n]
  set_input_delay {*}$fabric -min 0 [get_ports rst_fabric_n]
} else {
  set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers -async_pins]
  set_false_path -hold -from [get_ports rst_core_n]
  set_max_delay [expr {$fabric_period / 2.0}] -ignore_clock_latency -from [get_ports rst_fabric_n] -to [all_registers -async_pins]
  set_false_path -hold -from [get_ports rst_fabric_n]
}

# CROSSINGS
# The clocks are asynchronous in both modes. Between them run only the bridge's request and
# acknowledge and the synchronized core reset, each into a two-flop synchronizer, and the access and
# response words that the handshake qualifies and holds still. Each crossing therefore needs only a
# bound of one core period on its wire and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
