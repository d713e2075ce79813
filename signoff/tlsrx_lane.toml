include = "signoff/tlsrx_lane.limits.toml"
design = "designs/tlsrx_lane.json"

[files]
synth = "build/synth/tlsrx_lane/synth.v"
def = "build/tlsrx_lane/final.def"
gds = "build/tlsrx_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlsrx_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_lane.sdc"]

# PORT BUDGETS
# Each lane port meets a top register across about 100 um of the arm. The input budget holds the
# top's clock-to-output, its buffer and the wire, and the output budget the wire, the top's buffer
# and setup. Both hold the 65 ps of clock path that the levels do not share.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.220]
output_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 18

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 18

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains; the RTL ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset comes synchronized from the top, whose reset synchronizer already follows the pin in test mode; the port keeps the lane's test pins the same as the top's"
