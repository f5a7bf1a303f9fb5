# Lane partition, hardened once and placed four times in the top
include = "signoff/vpu_lane.limits.toml"
design = "designs/vpu_lane.json"

# Build folder, which CI and each working copy may put elsewhere (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/vpu_lane/synth/synth.v"
def = "$build/vpu_lane/6_final.def"
gds = "$build/vpu_lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vpu_lane/mission_clocks.sdc", "constraints/vpu_lane/func.sdc", "constraints/vpu_lane/mission_ports.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vpu_lane/mission_clocks.sdc", "constraints/vpu_lane/bist.sdc", "constraints/vpu_lane/mission_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane/test_clocks.sdc", "constraints/vpu_lane/shift.sdc", "constraints/vpu_lane/test_ports.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu_lane/test_clocks.sdc", "constraints/vpu_lane/capture.sdc", "constraints/vpu_lane/test_ports.sdc"]

# Port budgets against the top's registers one cycle away
[[timing.port]]
name = ["st_pop"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Register banks
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the netlist of synthesis has none"

# Micro-op input that only 64-bit lanes read
[[allow]]
what = "unread_input"
names = ["iss_ex_wr_late"]
reason = "at 32-bit lanes every execute form writes vd late, at U + 12, so the late-write flag of the micro-op is not read; 64-bit lanes read it"
