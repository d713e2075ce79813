include = ["signoff/tlsrx.limits.toml", "signoff/tlsrx.power.toml"]
design = "design.json"
# The top holds about 120,000 placed cells beside four lane blocks, so every tool gets three times
# its usual time.
patience = 3

[files]
synth = "build/synth/tlsrx/synth.v"
def = "build/tlsrx/final.def"
gds = "build/tlsrx/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlsrx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx.sdc"]

# MACROS
[[macro]]
name = "tlsrx_lane"
lef = "build/tlsrx_lane/views/tlsrx_lane.lef"
gds = "build/tlsrx_lane/final.gds"
lib = { slow = "build/tlsrx_lane/views/tlsrx_lane_slow.lib", typical = "build/tlsrx_lane/views/tlsrx_lane_typical.lib", fast = "build/tlsrx_lane/views/tlsrx_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two-flop reset synchronizers; the synchronized core reset also reaches the fabric side through two-flop synchronizers, one of them without a reset so that a fabric reset can tell whether the core side is in reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in test mode each reset pin drives its domain's reset directly, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_fabric*", "u_bridge.acknowledge_core*", "u_core_reset.second*"]
reason = "the bridge's request and acknowledge, and the synchronized core reset for the fabric side, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_write*", "u_ahb.access_register*", "u_ahb.access_data*", "u_ahb.stage_*", "u_ahb.iv_words*", "u_config.response_*"]
reason = "access fields and staged key, H, IV and argument words hold still while the request is up, also through a fabric reset, and responses while the acknowledge is up"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "haddr[31]", "haddr[30]", "haddr[29]", "haddr[28]", "haddr[27]", "haddr[26]", "haddr[25]", "haddr[24]", "haddr[23]", "haddr[22]", "haddr[21]", "haddr[20]", "haddr[19]", "haddr[18]", "haddr[17]", "haddr[16]", "haddr[15]", "haddr[14]", "haddr[13]", "haddr[12]", "htrans[0]"]
reason = "the slave takes bursts as single transfers, ignores the protection bits, decodes only haddr[11:0] and tells a transfer from idle by htrans[1], as the interface note states"

[[allow]]
what = "constant_output"
names = ["rsync_data[0]", "rsync_data[1]", "rsync_data[2]", "rsync_data[3]", "rsync_data[4]", "rsync_data[5]", "rsync_data[6]", "rsync_data[7]", "rsync_data[8]", "rsync_data[9]", "rsync_data[10]", "rsync_data[11]", "rsync_data[12]", "rsync_data[13]", "rsync_data[14]", "rsync_data[15]", "rsync_data[19]", "rsync_data[20]", "rsync_data[21]", "rsync_data[22]", "rsync_data[23]"]
reason = "the interface defines rsync_data[15:0] as 0, and reasons 1 to 3 leave rsync_data[23:19] at 0"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "in func scan_en is 0, so no flip-flop takes its scan input; scripts/scan_enable_check.py proves that every scan flip-flop follows scan_en"
