# Top with its four lane partitions
include = "signoff/esker_vpu.limits.toml"
design = "designs/esker_vpu.json"

# Build folder, which CI and each working copy may put elsewhere (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/esker_vpu/synth/synth.v"
def = "$build/esker_vpu/6_final.def"
gds = "$build/esker_vpu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/esker_vpu/mission_clocks.sdc", "constraints/esker_vpu/func.sdc", "constraints/esker_vpu/mission_ports.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esker_vpu/mission_clocks.sdc", "constraints/esker_vpu/bist.sdc", "constraints/esker_vpu/mission_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esker_vpu/test_clocks.sdc", "constraints/esker_vpu/shift.sdc", "constraints/esker_vpu/test_ports.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/esker_vpu/test_clocks.sdc", "constraints/esker_vpu/capture.sdc", "constraints/esker_vpu/test_ports.sdc"]

# Scan ports outside the test modes: outputs at half the core period, inputs at a quarter
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.2]

# Register banks inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Lane partition
[[macro]]
name = "vpu_lane"
lef = "$build/views/vpu_lane/vpu_lane.lef"
gds = "$build/vpu_lane/6_final.gds"
lib = { slow = "$build/views/vpu_lane/vpu_lane_slow.lib", typical = "$build/views/vpu_lane/vpu_lane_typ.lib", fast = "$build/views/vpu_lane/vpu_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the netlist of synthesis has none"

# Supply taps from the chip grid on TopMetal2, three along the north edge and two along the south
# edge for each rail, at the points that the power grid script writes to supply_taps.txt
[power]
sources.VDD = [["TopMetal2", 775.08, 2259.43], ["TopMetal2", 1545.08, 2259.43], ["TopMetal2", 2315.08, 2259.43],
    ["TopMetal2", 1025.08, 93.91], ["TopMetal2", 2075.08, 93.91]]
sources.VSS = [["TopMetal2", 775.08, 2298.10], ["TopMetal2", 1545.08, 2298.10], ["TopMetal2", 2315.08, 2298.10],
    ["TopMetal2", 1025.08, 55.24], ["TopMetal2", 2075.08, 55.24]]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through two-stage synchronizers on each clock"

# AHB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/request_toggle"]
reason = "fabric side request toggle, synchronized on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/request_word", "u_regs/request_write", "u_regs/request_data"]
reason = "request payload, held by the fabric side from before the toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/ack_toggle"]
reason = "core side acknowledge toggle, synchronized on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/response_data", "u_regs/response_error"]
reason = "response payload, written with the acknowledge toggle and held until the next request"

# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes only haddr[7:0] of its 256-byte window, serves every burst as single transfers, ignores the protection bits, and tells an active transfer by htrans[1] alone"
