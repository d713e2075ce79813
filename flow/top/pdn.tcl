source $::env(BUMPS_TCL)

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the cells of the cross and the channels; the lane
# obstructions cut them. M7 crosses everything and lands on the lane M6 pins. M8 and
# M9 carry the supply from the bumps, with a pair of M9 straps under each bump column.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# The lanes draw about 1.7 W/mm2 under the top's grid, so M8 and M9 carry more metal than a
# block of cells alone needs: with single straps of 1.6 um and one net to a bump column, top-6
# read 9.9% of drop on VDD over the lanes.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach net {VDD VSS} {
  foreach strap $bump_straps {
    add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -pitch $bump_pitch -nets $net \
      -offset [expr {[dict get $bump_first_x $net] + $strap - $core_lx}]
  }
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
