create_clock -name clk_core -period 943 [get_ports clk_core]
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 100 [get_ports q]

# BROKEN ON PURPOSE
# A clock buffer 700 ps slow, and a heavy load on one leaf net.
set_assigned_delay -cell -from [get_pins slow/A] -to [get_pins slow/Y] 700
set_load 300 [get_nets right]
