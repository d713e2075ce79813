# CLOCK WIRES
# Clock trunks run on the upper layers, so the tree is built for their resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The SRAM clock pins leave the tree while it is built and get buffers of their own
# after it. On a tree of their own the SRAMs were clocked well before their flops.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm clk]
    if { [$pin getNet] != "NULL" } {
      lappend ::sram_clocks [list $inst [[$pin getNet] getName]]
      $pin disconnect
    }
  }
}
utl::info FLW 940 "Took [llength $::sram_clocks] SRAM clock pins off the clock tree."
