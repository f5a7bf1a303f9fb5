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
    ["TopMetal2", 119.980, 2307.590],
    ["TopMetal2", 196.420, 2307.590],
    ["TopMetal2", 272.860, 2307.590],
    ["TopMetal2", 349.300, 2307.590],
    ["TopMetal2", 425.740, 2307.590],
    ["TopMetal2", 502.180, 2307.590],
    ["TopMetal2", 578.620, 2307.590],
    ["TopMetal2", 655.060, 2307.590],
    ["TopMetal2", 731.500, 2307.590],
    ["TopMetal2", 807.940, 2307.590],
    ["TopMetal2", 884.380, 2307.590],
    ["TopMetal2", 960.820, 2307.590],
    # north-2, 14 points
    ["TopMetal2", 1037.260, 2307.590],
    ["TopMetal2", 1113.700, 2307.590],
    ["TopMetal2", 1190.140, 2307.590],
    ["TopMetal2", 1266.580, 2307.590],
    ["TopMetal2", 1343.020, 2307.590],
    ["TopMetal2", 1419.460, 2307.590],
    ["TopMetal2", 1495.900, 2307.590],
    ["TopMetal2", 1572.340, 2307.590],
    ["TopMetal2", 1648.780, 2307.590],
    ["TopMetal2", 1725.220, 2307.590],
    ["TopMetal2", 1801.660, 2307.590],
    ["TopMetal2", 1878.100, 2307.590],
    ["TopMetal2", 1954.540, 2307.590],
    ["TopMetal2", 2030.980, 2307.590],
    # north-3, 13 points
    ["TopMetal2", 2107.420, 2307.590],
    ["TopMetal2", 2183.860, 2307.590],
    ["TopMetal2", 2260.300, 2307.590],
    ["TopMetal2", 2336.740, 2307.590],
    ["TopMetal2", 2413.180, 2307.590],
    ["TopMetal2", 2489.620, 2307.590],
    ["TopMetal2", 2566.060, 2307.590],
    ["TopMetal2", 2642.500, 2307.590],
    ["TopMetal2", 2718.940, 2307.590],
    ["TopMetal2", 2795.380, 2307.590],
    ["TopMetal2", 2871.820, 2307.590],
    ["TopMetal2", 2948.260, 2307.590],
    ["TopMetal2", 3024.700, 2307.590],
    # south-1, 19 points
    ["TopMetal2", 119.980, 9.550],
    ["TopMetal2", 196.420, 9.550],
    ["TopMetal2", 272.860, 9.550],
    ["TopMetal2", 349.300, 9.550],
    ["TopMetal2", 425.740, 9.550],
    ["TopMetal2", 502.180, 9.550],
    ["TopMetal2", 578.620, 9.550],
    ["TopMetal2", 655.060, 9.550],
    ["TopMetal2", 731.500, 9.550],
    ["TopMetal2", 807.940, 9.550],
    ["TopMetal2", 884.380, 9.550],
    ["TopMetal2", 960.820, 9.550],
    ["TopMetal2", 1037.260, 9.550],
    ["TopMetal2", 1113.700, 9.550],
    ["TopMetal2", 1190.140, 9.550],
    ["TopMetal2", 1266.580, 9.550],
    ["TopMetal2", 1343.020, 9.550],
    ["TopMetal2", 1419.460, 9.550],
    ["TopMetal2", 1495.900, 9.550],
    # south-2, 20 points
    ["TopMetal2", 1572.340, 9.550],
    ["TopMetal2", 1648.780, 9.550],
    ["TopMetal2", 1725.220, 9.550],
    ["TopMetal2", 1801.660, 9.550],
    ["TopMetal2", 1878.100, 9.550],
    ["TopMetal2", 1954.540, 9.550],
    ["TopMetal2", 2030.980, 9.550],
    ["TopMetal2", 2107.420, 9.550],
    ["TopMetal2", 2183.860, 9.550],
    ["TopMetal2", 2260.300, 9.550],
    ["TopMetal2", 2336.740, 9.550],
    ["TopMetal2", 2413.180, 9.550],
    ["TopMetal2", 2489.620, 9.550],
    ["TopMetal2", 2566.060, 9.550],
    ["TopMetal2", 2642.500, 9.550],
    ["TopMetal2", 2718.940, 9.550],
    ["TopMetal2", 2795.380, 9.550],
    ["TopMetal2", 2871.820, 9.550],
    ["TopMetal2", 2948.260, 9.550],
    ["TopMetal2", 3024.700, 9.550],
]
sources.VSS = [
    # north-1, 13 points
    ["TopMetal2", 81.760, 2307.590],
    ["TopMetal2", 158.200, 2307.590],
    ["TopMetal2", 234.640, 2307.590],
    ["TopMetal2", 311.080, 2307.590],
    ["TopMetal2", 387.520, 2307.590],
    ["TopMetal2", 463.960, 2307.590],
    ["TopMetal2", 540.400, 2307.590],
    ["TopMetal2", 616.840, 2307.590],
    ["TopMetal2", 693.280, 2307.590],
    ["TopMetal2", 769.720, 2307.590],
    ["TopMetal2", 846.160, 2307.590],
    ["TopMetal2", 922.600, 2307.590],
    ["TopMetal2", 999.040, 2307.590],
    # north-2, 13 points
    ["TopMetal2", 1075.480, 2307.590],
    ["TopMetal2", 1151.920, 2307.590],
    ["TopMetal2", 1228.360, 2307.590],
    ["TopMetal2", 1304.800, 2307.590],
    ["TopMetal2", 1381.240, 2307.590],
    ["TopMetal2", 1457.680, 2307.590],
    ["TopMetal2", 1534.120, 2307.590],
    ["TopMetal2", 1610.560, 2307.590],
    ["TopMetal2", 1687.000, 2307.590],
    ["TopMetal2", 1763.440, 2307.590],
    ["TopMetal2", 1839.880, 2307.590],
    ["TopMetal2", 1916.320, 2307.590],
    ["TopMetal2", 1992.760, 2307.590],
    # north-3, 14 points
    ["TopMetal2", 2069.200, 2307.590],
    ["TopMetal2", 2145.640, 2307.590],
    ["TopMetal2", 2222.080, 2307.590],
    ["TopMetal2", 2298.520, 2307.590],
    ["TopMetal2", 2374.960, 2307.590],
    ["TopMetal2", 2451.400, 2307.590],
    ["TopMetal2", 2527.840, 2307.590],
    ["TopMetal2", 2604.280, 2307.590],
    ["TopMetal2", 2680.720, 2307.590],
    ["TopMetal2", 2757.160, 2307.590],
    ["TopMetal2", 2833.600, 2307.590],
    ["TopMetal2", 2910.040, 2307.590],
    ["TopMetal2", 2986.480, 2307.590],
    ["TopMetal2", 3062.920, 2307.590],
    # south-1, 20 points
    ["TopMetal2", 81.760, 9.550],
    ["TopMetal2", 158.200, 9.550],
    ["TopMetal2", 234.640, 9.550],
    ["TopMetal2", 311.080, 9.550],
    ["TopMetal2", 387.520, 9.550],
    ["TopMetal2", 463.960, 9.550],
    ["TopMetal2", 540.400, 9.550],
    ["TopMetal2", 616.840, 9.550],
    ["TopMetal2", 693.280, 9.550],
    ["TopMetal2", 769.720, 9.550],
    ["TopMetal2", 846.160, 9.550],
    ["TopMetal2", 922.600, 9.550],
    ["TopMetal2", 999.040, 9.550],
    ["TopMetal2", 1075.480, 9.550],
    ["TopMetal2", 1151.920, 9.550],
    ["TopMetal2", 1228.360, 9.550],
    ["TopMetal2", 1304.800, 9.550],
    ["TopMetal2", 1381.240, 9.550],
    ["TopMetal2", 1457.680, 9.550],
    ["TopMetal2", 1534.120, 9.550],
    # south-2, 20 points
    ["TopMetal2", 1610.560, 9.550],
    ["TopMetal2", 1687.000, 9.550],
    ["TopMetal2", 1763.440, 9.550],
    ["TopMetal2", 1839.880, 9.550],
    ["TopMetal2", 1916.320, 9.550],
    ["TopMetal2", 1992.760, 9.550],
    ["TopMetal2", 2069.200, 9.550],
    ["TopMetal2", 2145.640, 9.550],
    ["TopMetal2", 2222.080, 9.550],
    ["TopMetal2", 2298.520, 9.550],
    ["TopMetal2", 2374.960, 9.550],
    ["TopMetal2", 2451.400, 9.550],
    ["TopMetal2", 2527.840, 9.550],
    ["TopMetal2", 2604.280, 9.550],
    ["TopMetal2", 2680.720, 9.550],
    ["TopMetal2", 2757.160, 9.550],
    ["TopMetal2", 2833.600, 9.550],
    ["TopMetal2", 2910.040, 9.550],
    ["TopMetal2", 2986.480, 9.550],
    ["TopMetal2", 3062.920, 9.550],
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
