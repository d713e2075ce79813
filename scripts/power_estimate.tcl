# Power of a layout stage on the workload, at TT, for comparing layouts before sign-off.
# Registers and ports take the activities that the sign-off's gate-level run recorded on an
# earlier layout; everything between them is propagated from those.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [info exists ::env(ESTIMATE_SPEF)] } {
  read_spef $::env(ESTIMATE_SPEF)
} else {
  estimate_parasitics $::env(ESTIMATE_PARASITICS)
}

# ACTIVITIES
# The file gives transitions per second; they are set per period of the core clock.
set clock [get_clocks clk_core]
set period_s [expr {[get_property $clock period] * 1e-12}]
set file [open $::env(ESTIMATE_ACTIVITY)]
set annotated 0
while { [gets $file line] >= 0 } {
  if { ![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty] } {
    continue
  }
  set name [string map {\\ {}} $name]
  if { [regexp {^(.*)\.([^.]+)$} $name -> inst pin] } {
    set cell [get_cells -quiet [string map {. /} $inst]]
    if { $cell == "" } {
      set cell [get_cells -quiet $inst]
    }
    if { $cell == "" || ![get_property [get_lib_cells -of_objects $cell] is_sequential] } {
      continue
    }
    set object [get_pins -quiet [get_full_name $cell]/$pin]
    if { $object != "" } {
      set_power_activity -pins $object -activity [expr {$density * $period_s}] -duty $duty -clock clk_core
      incr annotated
    }
  } elseif { [set port [get_ports -quiet $name]] != "" } {
    set_power_activity -input_ports $port -activity [expr {$density * $period_s}] -duty $duty -clock clk_core
    incr annotated
  }
}
close $file
if { $annotated < 1000 } {
  utl::error FLW 970 "Only $annotated register pins and ports took an activity from $::env(ESTIMATE_ACTIVITY)."
}
puts "annotated $annotated register pins and ports"

# GATED CLOCKS
# A gated clock is taken to toggle in the cycles when its gate's enable is high, by the duty
# that the enable takes from the registers. The activity goes on every pin of the tree behind
# the gate, since the clock's own activity would stand there otherwise.
set gated_pins 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set open_share [lindex [get_property [get_pins [get_full_name $gate]/ENA] activity] 1]
  set nets [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
      set_power_activity -pins $pin -activity [expr {2.0 * $open_share}] -duty [expr {0.5 * $open_share}] -clock clk_core
      incr gated_pins
      set cell [get_cells -of_objects $pin]
      if { [get_property $pin direction] == "input" && [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] } {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/Y]]
      }
    }
  }
}
puts "gave $gated_pins pins behind clock gates the open share of their gate"

# GROUPS
# Each cell goes to a group by its kind and, for cells that the layout adds, by its name.
proc power_group { name master } {
  if { [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] } { return register }
  if { [regexp {^ICG} $master] } { return clock_gate }
  if { [regexp {^(tlsrx_lane|fakeram)} $master] } { return macro }
  set leaf [lindex [split $name /] end]
  foreach prefix {clkbuf_leaf clkbuf clock_ sram_clock rebuffer load_slew split hold input output remap lane_input wire} {
    if { [string match $prefix* $leaf] } { return $prefix }
  }
  return logic
}

set totals [dict create]
set slvt 0
set counted 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  incr counted
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
  set group [power_group [get_full_name $inst] $master]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set area [get_property [get_lib_cells -of_objects $inst] area]
  if { ![dict exists $totals $group] } {
    dict set totals $group {count 0 internal 0 switching 0 leakage 0 total 0 area 0}
  }
  foreach key {count internal switching leakage total area} value [list 1 $internal $switching $leakage $total $area] {
    dict set totals $group $key [expr {[dict get $totals $group $key] + $value}]
  }
}

set cells_mw 0
set cells_area 0
puts [format "%-12s %8s %9s %9s %9s %9s %10s" group cells internal switching leakage total area_um2]
foreach group [lsort [dict keys $totals]] {
  set row [dict get $totals $group]
  puts [format "%-12s %8d %9.3f %9.3f %9.3f %9.3f %10.1f" $group [dict get $row count] \
    [expr {[dict get $row internal] * 1e3}] [expr {[dict get $row switching] * 1e3}] \
    [expr {[dict get $row leakage] * 1e3}] [expr {[dict get $row total] * 1e3}] [dict get $row area]]
  if { $group != "macro" } {
    set cells_mw [expr {$cells_mw + [dict get $row total] * 1e3}]
    set cells_area [expr {$cells_area + [dict get $row area]}]
  }
}
puts [format "ESTIMATE standard cells %.3f mW, %.1f um2, SLVT %d of %d cells (%.1f%%)" $cells_mw $cells_area \
  $slvt $counted [expr {100.0 * $slvt / $counted}]]
