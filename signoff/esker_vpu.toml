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
# edge for each rail. Each tap feeds the end of every strap of its rail in its share of the edge.
# The table is written from the power grid's supply_taps.txt by scripts/power_sources.py.
[power]
sources.VDD = [
    # north-1, 12 points
    ["TopMetal2", 93.150, 2156.480],
    ["TopMetal2", 168.850, 2156.480],
    ["TopMetal2", 244.550, 2156.480],
    ["TopMetal2", 320.250, 2156.480],
    ["TopMetal2", 395.950, 2156.480],
    ["TopMetal2", 471.650, 2156.480],
    ["TopMetal2", 547.350, 2156.480],
    ["TopMetal2", 623.050, 2156.480],
    ["TopMetal2", 698.750, 2156.480],
    ["TopMetal2", 774.450, 2156.480],
    ["TopMetal2", 850.150, 2156.480],
    ["TopMetal2", 925.850, 2156.480],
    # north-2, 12 points
    ["TopMetal2", 1001.550, 2156.480],
    ["TopMetal2", 1077.250, 2156.480],
    ["TopMetal2", 1152.950, 2156.480],
    ["TopMetal2", 1228.650, 2156.480],
    ["TopMetal2", 1304.350, 2156.480],
    ["TopMetal2", 1380.050, 2156.480],
    ["TopMetal2", 1455.750, 2156.480],
    ["TopMetal2", 1531.450, 2156.480],
    ["TopMetal2", 1607.150, 2156.480],
    ["TopMetal2", 1682.850, 2156.480],
    ["TopMetal2", 1758.550, 2156.480],
    ["TopMetal2", 1834.250, 2156.480],
    # north-3, 12 points
    ["TopMetal2", 1909.950, 2156.480],
    ["TopMetal2", 1985.650, 2156.480],
    ["TopMetal2", 2061.350, 2156.480],
    ["TopMetal2", 2137.050, 2156.480],
    ["TopMetal2", 2212.750, 2156.480],
    ["TopMetal2", 2288.450, 2156.480],
    ["TopMetal2", 2364.150, 2156.480],
    ["TopMetal2", 2439.850, 2156.480],
    ["TopMetal2", 2515.550, 2156.480],
    ["TopMetal2", 2591.250, 2156.480],
    ["TopMetal2", 2666.950, 2156.480],
    ["TopMetal2", 2742.650, 2156.480],
    # south-1, 18 points
    ["TopMetal2", 93.150, 9.460],
    ["TopMetal2", 168.850, 9.460],
    ["TopMetal2", 244.550, 9.460],
    ["TopMetal2", 320.250, 9.460],
    ["TopMetal2", 395.950, 9.460],
    ["TopMetal2", 471.650, 9.460],
    ["TopMetal2", 547.350, 9.460],
    ["TopMetal2", 623.050, 9.460],
    ["TopMetal2", 698.750, 9.460],
    ["TopMetal2", 774.450, 9.460],
    ["TopMetal2", 850.150, 9.460],
    ["TopMetal2", 925.850, 9.460],
    ["TopMetal2", 1001.550, 9.460],
    ["TopMetal2", 1077.250, 9.460],
    ["TopMetal2", 1152.950, 9.460],
    ["TopMetal2", 1228.650, 9.460],
    ["TopMetal2", 1304.350, 9.460],
    ["TopMetal2", 1380.050, 9.460],
    # south-2, 18 points
    ["TopMetal2", 1455.750, 9.460],
    ["TopMetal2", 1531.450, 9.460],
    ["TopMetal2", 1607.150, 9.460],
    ["TopMetal2", 1682.850, 9.460],
    ["TopMetal2", 1758.550, 9.460],
    ["TopMetal2", 1834.250, 9.460],
    ["TopMetal2", 1909.950, 9.460],
    ["TopMetal2", 1985.650, 9.460],
    ["TopMetal2", 2061.350, 9.460],
    ["TopMetal2", 2137.050, 9.460],
    ["TopMetal2", 2212.750, 9.460],
    ["TopMetal2", 2288.450, 9.460],
    ["TopMetal2", 2364.150, 9.460],
    ["TopMetal2", 2439.850, 9.460],
    ["TopMetal2", 2515.550, 9.460],
    ["TopMetal2", 2591.250, 9.460],
    ["TopMetal2", 2666.950, 9.460],
    ["TopMetal2", 2742.650, 9.460],
]
sources.VSS = [
    # north-1, 12 points
    ["TopMetal2", 55.300, 2156.480],
    ["TopMetal2", 131.000, 2156.480],
    ["TopMetal2", 206.700, 2156.480],
    ["TopMetal2", 282.400, 2156.480],
    ["TopMetal2", 358.100, 2156.480],
    ["TopMetal2", 433.800, 2156.480],
    ["TopMetal2", 509.500, 2156.480],
    ["TopMetal2", 585.200, 2156.480],
    ["TopMetal2", 660.900, 2156.480],
    ["TopMetal2", 736.600, 2156.480],
    ["TopMetal2", 812.300, 2156.480],
    ["TopMetal2", 888.000, 2156.480],
    # north-2, 13 points
    ["TopMetal2", 963.700, 2156.480],
    ["TopMetal2", 1039.400, 2156.480],
    ["TopMetal2", 1115.100, 2156.480],
    ["TopMetal2", 1190.800, 2156.480],
    ["TopMetal2", 1266.500, 2156.480],
    ["TopMetal2", 1342.200, 2156.480],
    ["TopMetal2", 1417.900, 2156.480],
    ["TopMetal2", 1493.600, 2156.480],
    ["TopMetal2", 1569.300, 2156.480],
    ["TopMetal2", 1645.000, 2156.480],
    ["TopMetal2", 1720.700, 2156.480],
    ["TopMetal2", 1796.400, 2156.480],
    ["TopMetal2", 1872.100, 2156.480],
    # north-3, 12 points
    ["TopMetal2", 1947.800, 2156.480],
    ["TopMetal2", 2023.500, 2156.480],
    ["TopMetal2", 2099.200, 2156.480],
    ["TopMetal2", 2174.900, 2156.480],
    ["TopMetal2", 2250.600, 2156.480],
    ["TopMetal2", 2326.300, 2156.480],
    ["TopMetal2", 2402.000, 2156.480],
    ["TopMetal2", 2477.700, 2156.480],
    ["TopMetal2", 2553.400, 2156.480],
    ["TopMetal2", 2629.100, 2156.480],
    ["TopMetal2", 2704.800, 2156.480],
    ["TopMetal2", 2780.500, 2156.480],
    # south-1, 18 points
    ["TopMetal2", 55.300, 9.460],
    ["TopMetal2", 131.000, 9.460],
    ["TopMetal2", 206.700, 9.460],
    ["TopMetal2", 282.400, 9.460],
    ["TopMetal2", 358.100, 9.460],
    ["TopMetal2", 433.800, 9.460],
    ["TopMetal2", 509.500, 9.460],
    ["TopMetal2", 585.200, 9.460],
    ["TopMetal2", 660.900, 9.460],
    ["TopMetal2", 736.600, 9.460],
    ["TopMetal2", 812.300, 9.460],
    ["TopMetal2", 888.000, 9.460],
    ["TopMetal2", 963.700, 9.460],
    ["TopMetal2", 1039.400, 9.460],
    ["TopMetal2", 1115.100, 9.460],
    ["TopMetal2", 1190.800, 9.460],
    ["TopMetal2", 1266.500, 9.460],
    ["TopMetal2", 1342.200, 9.460],
    # south-2, 19 points
    ["TopMetal2", 1417.900, 9.460],
    ["TopMetal2", 1493.600, 9.460],
    ["TopMetal2", 1569.300, 9.460],
    ["TopMetal2", 1645.000, 9.460],
    ["TopMetal2", 1720.700, 9.460],
    ["TopMetal2", 1796.400, 9.460],
    ["TopMetal2", 1872.100, 9.460],
    ["TopMetal2", 1947.800, 9.460],
    ["TopMetal2", 2023.500, 9.460],
    ["TopMetal2", 2099.200, 9.460],
    ["TopMetal2", 2174.900, 9.460],
    ["TopMetal2", 2250.600, 9.460],
    ["TopMetal2", 2326.300, 9.460],
    ["TopMetal2", 2402.000, 9.460],
    ["TopMetal2", 2477.700, 9.460],
    ["TopMetal2", 2553.400, 9.460],
    ["TopMetal2", 2629.100, 9.460],
    ["TopMetal2", 2704.800, 9.460],
    ["TopMetal2", 2780.500, 9.460],
]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through two-stage synchronizers on each clock"

# AHB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_regs/request_toggle"]
reason = "fabric side request toggle, synchronized on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_regs/request_word", "u_core/u_regs/request_write", "u_core/u_regs/request_data"]
reason = "request payload, held by the fabric side from before the toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_regs/ack_toggle"]
reason = "core side acknowledge toggle, synchronized on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_regs/response_data", "u_core/u_regs/response_error"]
reason = "response payload, written with the acknowledge toggle and held until the next request"

# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes only haddr[7:0] of its 256-byte window, serves every burst as single transfers, ignores the protection bits, and tells an active transfer by htrans[1] alone"
