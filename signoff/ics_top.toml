include = "signoff/ics_top.limits.toml"
design = "designs/ics_top.json"
patience = 3

[files]
synth = "build/ics_top/synth.v"
def = "build/ics_top/final.def"
gds = "build/ics_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

[[macro]]
name = "ics_path"
lef = "build/ics_path/views/ics_path.lef"
gds = "build/ics_path/final.gds"
lib = { slow = "build/ics_path/views/ics_path_slow.lib", typical = "build/ics_path/views/ics_path_typ.lib", fast = "build/ics_path/views/ics_path_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ics_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ics_top.shift.sdc"]

# Scan ports carry the receive and output budgets in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.6]

# In shift every port keeps at least the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

# Drivers and loads of every port, beside the locked budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_sample_reset.stage1", "u_sample_reset.stage2", "u_bus_main_reset.stage1", "u_bus_main_reset.stage2", "u_bus_reset.stage1", "u_bus_reset.stage2"]
modes = ["func"]
reason = "the asynchronous resets reach only the clear pins of their two-flop synchronizers, whose release each takes through two flops of its domain; what the synchronized resets then clear is judged by make check-reset-crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_access_bus.request", "u_apb.u_access_sample.acknowledge", "u_apb.u_access_sample.ready", "u_apb.u_settings_bus.request", "u_apb.u_settings_sample.acknowledge"]
reason = "four-phase request and acknowledge of the settings and access handshakes, and the sample side's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_settings_bus.bundle", "u_apb.u_settings_sample.refused", "u_apb.u_access_bus.hold_write", "u_apb.u_access_bus.hold_word", "u_apb.u_access_bus.hold_wdata", "u_apb.u_access_sample.result_rdata", "u_apb.u_access_sample.result_error"]
reason = "held stable from before the request or acknowledge rises until the other side has taken them under that synchronized signal"

# The interface ignores the two low address bits of a word-aligned bus
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are word-aligned and the interface specification ignores apb_paddr[1:0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The ten north-edge taps on TopMetal2 feed the top's static drop
[power]
sources.VDD = [["TopMetal2", 120.455, 1596.0], ["TopMetal2", 602.28, 1596.0], ["TopMetal2", 1084.105, 1596.0], ["TopMetal2", 1565.93, 1596.0], ["TopMetal2", 2047.75, 1596.0]]
sources.VSS = [["TopMetal2", 361.37, 1596.0], ["TopMetal2", 843.19, 1596.0], ["TopMetal2", 1325.015, 1596.0], ["TopMetal2", 1806.84, 1596.0], ["TopMetal2", 2288.665, 1596.0]]
