include = ["signoff/ics_path.limits.toml", "signoff/ics_path.power.toml"]
design = "designs/ics_path.json"

[files]
synth = "build/ics_path/synth.v"
def = "build/ics_path/final.def"
gds = "build/ics_path/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

[[mode]]
name = "func"
sdc = ["constraints/ics_path.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ics_path.shift.sdc"]

# Port budgets of the partition, derived from the top's floorplan in the constraints document
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
