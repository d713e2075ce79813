# LONG-LIFE RULES
# Sourced by each level's constraints once its clocks exist, and usable as it stands at the chip's
# level. The corner's role (slow, typical or fast) is taken from sdc_role where the file that
# sources this one has set it, then from SIGNOFF_ROLE, and is slow by default.
if {[info exists sdc_role]} {
  set long_life_role $sdc_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set long_life_role $::env(SIGNOFF_ROLE)
} else {
  set long_life_role slow
}
if {$long_life_role ni {slow typical fast}} { error "corner role $long_life_role is not slow, typical or fast" }

# Aging adds 6% to the late cell delays at the slow corner only, on top of 5% OCV each way.
set aging [expr {$long_life_role eq "slow" ? 1.06 : 1.0}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late [expr {1.05 * $aging}] -cell_delay

# The SRAMs have only a typical view, so their arcs take another 10% each way.
set_timing_derate -early [expr {0.95 * 0.90}] -cell_delay [get_lib_cells -quiet */fakeram*]
set_timing_derate -late [expr {1.05 * $aging * 1.10}] -cell_delay [get_lib_cells -quiet */fakeram*]

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
