source $::env(BUMPS_TCL)

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the cells of the cross and the channels; the lane
# obstructions cut them. M7 crosses everything and lands on the lane M6 pins. M8 and
# M9 carry the supply from the bumps, with four M9 straps under each bump column.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The drop analysis feeds a lane's current into each of its M6 pins at the lane's centre
# column, and M6 has 1.3 ohm/um there. With the nearest M7 strap 4.7 um away, that stretch of
# M6 alone took 15 mV of top-7's 25 mV. So the M7 pairs repeat at a whole fraction of the
# distance between the two lane columns, with a VDD and a VSS strap side by side on each
# column, and each lane column has a second pair outside the first, which shares the current
# that runs along M7 to the M8 straps. M7 is limited to 0.544 um. Same-net straps closer than
# about 0.15 um were dropped by the grid generator, so the outer pair keeps 0.3 um.
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m7_pitch [expr {$lane_span / round($lane_span / 10.8)}]
set inner [expr {$lane_west - 0.35 - $core_lx}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.156 -pitch $m7_pitch -starts_with POWER \
  -offset [expr {$inner - floor($inner / $m7_pitch) * $m7_pitch}]
foreach column $lane_columns {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.956 -pitch $lane_span -starts_with POWER \
    -offset [expr {$column - 1.25 - $core_lx}] -number_of_straps 1
}

# M8 carries each column's current across to the M9 straps, 2 um wide and 10 um apart per rail.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
foreach column $bump_columns {
  add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing 1.2 -pitch 6.4 -starts_with POWER \
    -offset [expr {$column - 4.8 - $core_lx}] -number_of_straps 2
}

# Via cut pitches keep the V6 and V8 arrays at the spacing that the rule deck asks.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
define_pdn_grid -name lane -voltage_domains CORE -macro -cells tlsrx_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
