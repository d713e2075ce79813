set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAF BUFFERS
# The tree builder can leave a buffer beside its parent, away from the cluster that it drives. In
# top-15 clkbuf_leaf_8_clock_registers stood 41 um from the centre of its eleven loads, and the
# routed net reached 70 ps of slew. Sink clustering keeps a cluster within 40 um, so a buffer of
# four or more loads that lies more than 25 um from their centre is moved there, and the detailed
# placement below legalizes it. The tree's repeaters drive one or two loads and stay where they are.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if { $loads < 4 } {
    continue
  }
  set load_x [expr {$load_x / $loads}]
  set load_y [expr {$load_y / $loads}]
  set box [$inst getBBox]
  set distance [expr {(abs($load_x - ([$box xMin] + [$box xMax]) / 2.0)
                       + abs($load_y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
  if { $distance <= 25.0 } {
    continue
  }
  $inst setLocation [expr {round($load_x - [$box dx] / 2.0)}] [expr {round($load_y - [$box dy] / 2.0)}]
  utl::info FLW 993 [format "Clock buffer %s moved %.1f um to the centre of its %d loads." \
    [$inst getName] $distance $loads]
  incr moved
}
utl::info FLW 994 "$moved clock buffers moved to their loads."

# FABRIC CLOCK ROOT
# The tree builder drives the first levels of clk_fabric, which run from the north edge to all four
# lanes, with BUFx4 over 40 to 60 um, and its 15 levels left the latest register 12 ps past the
# insertion delay limit once the staging registers came behind clock gates (top-18). The first three
# levels take BUFx16f, which every branch shares, so skew stays as built. With the fourth as well, the
# larger inputs took the third level's nets to 50.8 ps of slew (top-19).
set fabric_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_([0-2])(_[0-9]+)*_clk_fabric$} [$inst getName]]
       || [[$inst getMaster] getName] == "BUFx16f_ASAP7_75t_L" } {
    continue
  }
  $inst swapMaster $fabric_master
  incr upsized
}
utl::info FLW 995 "$upsized buffers of the fabric clock's first levels upsized to BUFx16f."

# FABRIC CLOCK PORT
# The tree's root buffer stands beside the clk_fabric port, so that the port's net is a short stub
# for the driver that the constraints put on the port. In trial top-21 the tree builder left it
# 46 um down the vertical arm, and routed, that net gave the root's input 50.5 ps of slew.
set fabric_port [$block findBTerm clk_fabric]
set port_box [$fabric_port getBBox]
set core [$block getCoreArea]
foreach iterm [[$fabric_port getNet] getITerms] {
  set inst [$iterm getInst]
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set x [expr {min(max($port_x - [$box dx] / 2, [$core xMin]), [$core xMax] - [$box dx])}]
  set y [expr {[$core yMax] - [$box dy]}]
  set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
  $inst setLocation $x $y
  utl::info FLW 996 [format "Clock buffer %s moved %.1f um to the clk_fabric port." [$inst getName] $distance]
}

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
