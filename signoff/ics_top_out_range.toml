# Release 2.1: the cancelled-output range flags, made in metal and via layers only on the release 2.0 top database.
# The same limits, macros, modes, port budgets and supply sources as ics_top; the patched RTL and bench; and the
# ECO's own targets.
include = "signoff/ics_top.limits.toml"
design = "designs/ics_top_out_range.json"
patience = 3

[files]
synth = "build/ics_top_out_range/synth.v"
def = "build/ics_top_out_range/final.def"
gds = "build/ics_top_out_range/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "build/eco/out_range/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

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
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers in each domain"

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

# The ECO starts from the routed release 2.0 top and changes only metal and via layers: every cell, filler and spare
# keeps its master, place and orientation, and the ports, pins, outline and clock tree stay as they are
[frozen]
start = "build/ics_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only release on the base layers of release 2.0, built from its spare and revision cells"

# No cell can be added, removed, resized or moved on the base layers of release 2.0
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# At most 25 ps taken from release 2.0's worst setup slack (+0.476 ns) and hold slack (+0.089 ns)
[[goal]]
figure = "setup_slack_ns"
min = 0.451

[[goal]]
figure = "hold_slack_ns"
min = 0.064

# The clock tree is not touched, so its skew stays within the 0.7 ns that the port budgets allow for
[[goal]]
figure = "clock_skew_ns"
max = 0.7
