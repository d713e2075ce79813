lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

# LIBRARIES
# LVT first, since the first library sets the units and the flops, then SLVT. RVT comes in for the
# kit's clock gate that the RTL instantiates and for the port driver of the constraints, and is
# barred for everything else.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    if {$flavour eq "RVT" && $group ni {SEQ INVBUF}} continue
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# Flops are held to those with a scan twin (SDFHx1, SDFHx2), since the layout swaps them. Scan flops
# and clock gates come from the layout and the RTL alone, and the small cells follow the platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFHQNx3* DFFL* DHL* DLL*
  *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# READ
# BLACKBOX names modules that stay instances, and PARAMETERS gives NAME=VALUE words for the top.
set options [list -top $top]
if {[info exists ::env(BLACKBOX)]} {
  foreach module $::env(BLACKBOX) { lappend options -blackbox $module }
}
if {[info exists ::env(PARAMETERS)]} {
  foreach parameter $::env(PARAMETERS) { lappend options -parameter $parameter }
}
read_rtl {*}$options {*}$sources

# Modules are kept only to group the cells by unit; logic is still optimised across them, and the
# netlist is written flat with each cell named by its path.
set_keep_hierarchy -all -across

# REGISTERS
# Registers keep their names and polarity, constant and equal ones too, so that sign-off's RTL
# comparison and the equivalence checker pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# CLOCK_GATE_BITS gives the least and the most register bits behind one clock gate. Groups that
# share an enable get the kit's LVT gate, strong enough to drive that many registers without a
# tree; the layout ties each gate's test enable to scan_en.
if {[info exists ::env(CLOCK_GATE_BITS)]} {
  lassign $::env(CLOCK_GATE_BITS) least most
  unset_dont_use ICGx4_ASAP7_75t_L
  set_clock_gating -cells ICGx4_ASAP7_75t_L -min_bits $least -max_bits $most
}

# BUILD
# The stages and their hints.lec guide the equivalence checker.
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# CELLS BY UNIT
# A unit is an instance of the top; cells of the top's own logic count under the top's name.
set columns {cells flops area macros}
set units {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : $top}]
  if {$unit ni $units} {
    lappend units $unit
    foreach column $columns { set count($unit,$column) 0 }
  }
  if {[get_property $cell is_macro]} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  if {[string match DFF* [get_property $cell ref_name]]} { incr count($unit,flops) }
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-20s %8s %8s %12s %7s" unit cells flops area_um2 macros]
foreach column $columns { set count(total,$column) 0 }
foreach unit [lsort $units] {
  puts $report [format "%-20s %8d %8d %12.1f %7d" $unit {*}[lmap column $columns { set count($unit,$column) }]]
  foreach column $columns { set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}] }
}
puts $report [format "%-20s %8d %8d %12.1f %7d" total {*}[lmap column $columns { set count(total,$column) }]]
close $report
