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
    ["TopMetal2", 88.830, 2156.480],
    ["TopMetal2", 164.530, 2156.480],
    ["TopMetal2", 240.230, 2156.480],
    ["TopMetal2", 315.930, 2156.480],
    ["TopMetal2", 391.630, 2156.480],
    ["TopMetal2", 467.330, 2156.480],
    ["TopMetal2", 543.030, 2156.480],
    ["TopMetal2", 618.730, 2156.480],
    ["TopMetal2", 694.430, 2156.480],
    ["TopMetal2", 770.130, 2156.480],
    ["TopMetal2", 845.830, 2156.480],
    ["TopMetal2", 921.530, 2156.480],
    # north-2, 12 points
    ["TopMetal2", 997.230, 2156.480],
    ["TopMetal2", 1072.930, 2156.480],
    ["TopMetal2", 1148.630, 2156.480],
    ["TopMetal2", 1224.330, 2156.480],
    ["TopMetal2", 1300.030, 2156.480],
    ["TopMetal2", 1375.730, 2156.480],
    ["TopMetal2", 1451.430, 2156.480],
    ["TopMetal2", 1527.130, 2156.480],
    ["TopMetal2", 1602.830, 2156.480],
    ["TopMetal2", 1678.530, 2156.480],
    ["TopMetal2", 1754.230, 2156.480],
    ["TopMetal2", 1829.930, 2156.480],
    # north-3, 12 points
    ["TopMetal2", 1905.630, 2156.480],
    ["TopMetal2", 1981.330, 2156.480],
    ["TopMetal2", 2057.030, 2156.480],
    ["TopMetal2", 2132.730, 2156.480],
    ["TopMetal2", 2208.430, 2156.480],
    ["TopMetal2", 2284.130, 2156.480],
    ["TopMetal2", 2359.830, 2156.480],
    ["TopMetal2", 2435.530, 2156.480],
    ["TopMetal2", 2511.230, 2156.480],
    ["TopMetal2", 2586.930, 2156.480],
    ["TopMetal2", 2662.630, 2156.480],
    ["TopMetal2", 2738.330, 2156.480],
    # south-1, 18 points
    ["TopMetal2", 88.830, 9.460],
    ["TopMetal2", 164.530, 9.460],
    ["TopMetal2", 240.230, 9.460],
    ["TopMetal2", 315.930, 9.460],
    ["TopMetal2", 391.630, 9.460],
    ["TopMetal2", 467.330, 9.460],
    ["TopMetal2", 543.030, 9.460],
    ["TopMetal2", 618.730, 9.460],
    ["TopMetal2", 694.430, 9.460],
    ["TopMetal2", 770.130, 9.460],
    ["TopMetal2", 845.830, 9.460],
    ["TopMetal2", 921.530, 9.460],
    ["TopMetal2", 997.230, 9.460],
    ["TopMetal2", 1072.930, 9.460],
    ["TopMetal2", 1148.630, 9.460],
    ["TopMetal2", 1224.330, 9.460],
    ["TopMetal2", 1300.030, 9.460],
    ["TopMetal2", 1375.730, 9.460],
    # south-2, 18 points
    ["TopMetal2", 1451.430, 9.460],
    ["TopMetal2", 1527.130, 9.460],
    ["TopMetal2", 1602.830, 9.460],
    ["TopMetal2", 1678.530, 9.460],
    ["TopMetal2", 1754.230, 9.460],
    ["TopMetal2", 1829.930, 9.460],
    ["TopMetal2", 1905.630, 9.460],
    ["TopMetal2", 1981.330, 9.460],
    ["TopMetal2", 2057.030, 9.460],
    ["TopMetal2", 2132.730, 9.460],
    ["TopMetal2", 2208.430, 9.460],
    ["TopMetal2", 2284.130, 9.460],
    ["TopMetal2", 2359.830, 9.460],
    ["TopMetal2", 2435.530, 9.460],
    ["TopMetal2", 2511.230, 9.460],
    ["TopMetal2", 2586.930, 9.460],
    ["TopMetal2", 2662.630, 9.460],
    ["TopMetal2", 2738.330, 9.460],
]
sources.VSS = [
    # north-1, 12 points
    ["TopMetal2", 50.980, 2156.480],
    ["TopMetal2", 126.680, 2156.480],
    ["TopMetal2", 202.380, 2156.480],
    ["TopMetal2", 278.080, 2156.480],
    ["TopMetal2", 353.780, 2156.480],
    ["TopMetal2", 429.480, 2156.480],
    ["TopMetal2", 505.180, 2156.480],
    ["TopMetal2", 580.880, 2156.480],
    ["TopMetal2", 656.580, 2156.480],
    ["TopMetal2", 732.280, 2156.480],
    ["TopMetal2", 807.980, 2156.480],
    ["TopMetal2", 883.680, 2156.480],
    # north-2, 13 points
    ["TopMetal2", 959.380, 2156.480],
    ["TopMetal2", 1035.080, 2156.480],
    ["TopMetal2", 1110.780, 2156.480],
    ["TopMetal2", 1186.480, 2156.480],
    ["TopMetal2", 1262.180, 2156.480],
    ["TopMetal2", 1337.880, 2156.480],
    ["TopMetal2", 1413.580, 2156.480],
    ["TopMetal2", 1489.280, 2156.480],
    ["TopMetal2", 1564.980, 2156.480],
    ["TopMetal2", 1640.680, 2156.480],
    ["TopMetal2", 1716.380, 2156.480],
    ["TopMetal2", 1792.080, 2156.480],
    ["TopMetal2", 1867.780, 2156.480],
    # north-3, 12 points
    ["TopMetal2", 1943.480, 2156.480],
    ["TopMetal2", 2019.180, 2156.480],
    ["TopMetal2", 2094.880, 2156.480],
    ["TopMetal2", 2170.580, 2156.480],
    ["TopMetal2", 2246.280, 2156.480],
    ["TopMetal2", 2321.980, 2156.480],
    ["TopMetal2", 2397.680, 2156.480],
    ["TopMetal2", 2473.380, 2156.480],
    ["TopMetal2", 2549.080, 2156.480],
    ["TopMetal2", 2624.780, 2156.480],
    ["TopMetal2", 2700.480, 2156.480],
    ["TopMetal2", 2776.180, 2156.480],
    # south-1, 18 points
    ["TopMetal2", 50.980, 9.460],
    ["TopMetal2", 126.680, 9.460],
    ["TopMetal2", 202.380, 9.460],
    ["TopMetal2", 278.080, 9.460],
    ["TopMetal2", 353.780, 9.460],
    ["TopMetal2", 429.480, 9.460],
    ["TopMetal2", 505.180, 9.460],
    ["TopMetal2", 580.880, 9.460],
    ["TopMetal2", 656.580, 9.460],
    ["TopMetal2", 732.280, 9.460],
    ["TopMetal2", 807.980, 9.460],
    ["TopMetal2", 883.680, 9.460],
    ["TopMetal2", 959.380, 9.460],
    ["TopMetal2", 1035.080, 9.460],
    ["TopMetal2", 1110.780, 9.460],
    ["TopMetal2", 1186.480, 9.460],
    ["TopMetal2", 1262.180, 9.460],
    ["TopMetal2", 1337.880, 9.460],
    # south-2, 19 points
    ["TopMetal2", 1413.580, 9.460],
    ["TopMetal2", 1489.280, 9.460],
    ["TopMetal2", 1564.980, 9.460],
    ["TopMetal2", 1640.680, 9.460],
    ["TopMetal2", 1716.380, 9.460],
    ["TopMetal2", 1792.080, 9.460],
    ["TopMetal2", 1867.780, 9.460],
    ["TopMetal2", 1943.480, 9.460],
    ["TopMetal2", 2019.180, 9.460],
    ["TopMetal2", 2094.880, 9.460],
    ["TopMetal2", 2170.580, 9.460],
    ["TopMetal2", 2246.280, 9.460],
    ["TopMetal2", 2321.980, 9.460],
    ["TopMetal2", 2397.680, 9.460],
    ["TopMetal2", 2473.380, 9.460],
    ["TopMetal2", 2549.080, 9.460],
    ["TopMetal2", 2624.780, 9.460],
    ["TopMetal2", 2700.480, 9.460],
    ["TopMetal2", 2776.180, 9.460],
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
