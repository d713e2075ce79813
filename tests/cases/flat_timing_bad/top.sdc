create_clock -name clk_core -period 943 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_input_delay -clock clk_core 0 [get_ports din]
set_output_delay -clock clk_core 0 [get_ports dout*]
