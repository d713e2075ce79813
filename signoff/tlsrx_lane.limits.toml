kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.75
clock_slew_ps = 50

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x128 = 4.0
fakeram7_256x32 = 2.0

[[goal]]
figure = "die_area_um2"
max = 35600
