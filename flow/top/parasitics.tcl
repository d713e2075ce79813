source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRES
# The platform prices signal wire at the average of all layers (32 ohm/um). The top's nets that
# matter run hundreds of microns between the lanes on M4 to M7, and at that price repair set
# repeaters 30 um apart along them. They are priced as M5 instead.
set_wire_rc -signal -layer M5
