# Top after the ECO of the march table's read-back, on the routed top of release 1.2
include = "signoff/esker_vpu.limits.toml"
design = "$build/eco/esker_vpu_eco.json"

# Build folder, which CI and each working copy may put elsewhere (-D build=FOLDER)
[vars]
build = "build"

# The ECO's layout, and the synthesis of the patched RTL that it is proved against
[files]
synth = "$build/eco/esker_vpu/synth/synth.v"
def = "$build/eco/esker_vpu/6_final.def"
gds = "$build/eco/esker_vpu/6_final.gds"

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
# The table is written from the ECO's supply_taps.txt by scripts/power_sources.py.
[power]
sources.VDD = [
    # north-1, 12 points
    ["TopMetal2", 98.910, 2156.480],
    ["TopMetal2", 174.610, 2156.480],
    ["TopMetal2", 250.310, 2156.480],
    ["TopMetal2", 326.010, 2156.480],
    ["TopMetal2", 401.710, 2156.480],
    ["TopMetal2", 477.410, 2156.480],
    ["TopMetal2", 553.110, 2156.480],
    ["TopMetal2", 628.810, 2156.480],
    ["TopMetal2", 704.510, 2156.480],
    ["TopMetal2", 780.210, 2156.480],
    ["TopMetal2", 855.910, 2156.480],
    ["TopMetal2", 931.610, 2156.480],
    # north-2, 12 points
    ["TopMetal2", 1007.310, 2156.480],
    ["TopMetal2", 1083.010, 2156.480],
    ["TopMetal2", 1158.710, 2156.480],
    ["TopMetal2", 1234.410, 2156.480],
    ["TopMetal2", 1310.110, 2156.480],
    ["TopMetal2", 1385.810, 2156.480],
    ["TopMetal2", 1461.510, 2156.480],
    ["TopMetal2", 1537.210, 2156.480],
    ["TopMetal2", 1612.910, 2156.480],
    ["TopMetal2", 1688.610, 2156.480],
    ["TopMetal2", 1764.310, 2156.480],
    ["TopMetal2", 1840.010, 2156.480],
    # north-3, 12 points
    ["TopMetal2", 1915.710, 2156.480],
    ["TopMetal2", 1991.410, 2156.480],
    ["TopMetal2", 2067.110, 2156.480],
    ["TopMetal2", 2142.810, 2156.480],
    ["TopMetal2", 2218.510, 2156.480],
    ["TopMetal2", 2294.210, 2156.480],
    ["TopMetal2", 2369.910, 2156.480],
    ["TopMetal2", 2445.610, 2156.480],
    ["TopMetal2", 2521.310, 2156.480],
    ["TopMetal2", 2597.010, 2156.480],
    ["TopMetal2", 2672.710, 2156.480],
    ["TopMetal2", 2748.410, 2156.480],
    # south-1, 18 points
    ["TopMetal2", 98.910, 9.460],
    ["TopMetal2", 174.610, 9.460],
    ["TopMetal2", 250.310, 9.460],
    ["TopMetal2", 326.010, 9.460],
    ["TopMetal2", 401.710, 9.460],
    ["TopMetal2", 477.410, 9.460],
    ["TopMetal2", 553.110, 9.460],
    ["TopMetal2", 628.810, 9.460],
    ["TopMetal2", 704.510, 9.460],
    ["TopMetal2", 780.210, 9.460],
    ["TopMetal2", 855.910, 9.460],
    ["TopMetal2", 931.610, 9.460],
    ["TopMetal2", 1007.310, 9.460],
    ["TopMetal2", 1083.010, 9.460],
    ["TopMetal2", 1158.710, 9.460],
    ["TopMetal2", 1234.410, 9.460],
    ["TopMetal2", 1310.110, 9.460],
    ["TopMetal2", 1385.810, 9.460],
    # south-2, 18 points
    ["TopMetal2", 1461.510, 9.460],
    ["TopMetal2", 1537.210, 9.460],
    ["TopMetal2", 1612.910, 9.460],
    ["TopMetal2", 1688.610, 9.460],
    ["TopMetal2", 1764.310, 9.460],
    ["TopMetal2", 1840.010, 9.460],
    ["TopMetal2", 1915.710, 9.460],
    ["TopMetal2", 1991.410, 9.460],
    ["TopMetal2", 2067.110, 9.460],
    ["TopMetal2", 2142.810, 9.460],
    ["TopMetal2", 2218.510, 9.460],
    ["TopMetal2", 2294.210, 9.460],
    ["TopMetal2", 2369.910, 9.460],
    ["TopMetal2", 2445.610, 9.460],
    ["TopMetal2", 2521.310, 9.460],
    ["TopMetal2", 2597.010, 9.460],
    ["TopMetal2", 2672.710, 9.460],
    ["TopMetal2", 2748.410, 9.460],
]
sources.VSS = [
    # north-1, 12 points
    ["TopMetal2", 61.060, 2156.480],
    ["TopMetal2", 136.760, 2156.480],
    ["TopMetal2", 212.460, 2156.480],
    ["TopMetal2", 288.160, 2156.480],
    ["TopMetal2", 363.860, 2156.480],
    ["TopMetal2", 439.560, 2156.480],
    ["TopMetal2", 515.260, 2156.480],
    ["TopMetal2", 590.960, 2156.480],
    ["TopMetal2", 666.660, 2156.480],
    ["TopMetal2", 742.360, 2156.480],
    ["TopMetal2", 818.060, 2156.480],
    ["TopMetal2", 893.760, 2156.480],
    # north-2, 13 points
    ["TopMetal2", 969.460, 2156.480],
    ["TopMetal2", 1045.160, 2156.480],
    ["TopMetal2", 1120.860, 2156.480],
    ["TopMetal2", 1196.560, 2156.480],
    ["TopMetal2", 1272.260, 2156.480],
    ["TopMetal2", 1347.960, 2156.480],
    ["TopMetal2", 1423.660, 2156.480],
    ["TopMetal2", 1499.360, 2156.480],
    ["TopMetal2", 1575.060, 2156.480],
    ["TopMetal2", 1650.760, 2156.480],
    ["TopMetal2", 1726.460, 2156.480],
    ["TopMetal2", 1802.160, 2156.480],
    ["TopMetal2", 1877.860, 2156.480],
    # north-3, 12 points
    ["TopMetal2", 1953.560, 2156.480],
    ["TopMetal2", 2029.260, 2156.480],
    ["TopMetal2", 2104.960, 2156.480],
    ["TopMetal2", 2180.660, 2156.480],
    ["TopMetal2", 2256.360, 2156.480],
    ["TopMetal2", 2332.060, 2156.480],
    ["TopMetal2", 2407.760, 2156.480],
    ["TopMetal2", 2483.460, 2156.480],
    ["TopMetal2", 2559.160, 2156.480],
    ["TopMetal2", 2634.860, 2156.480],
    ["TopMetal2", 2710.560, 2156.480],
    ["TopMetal2", 2786.260, 2156.480],
    # south-1, 18 points
    ["TopMetal2", 61.060, 9.460],
    ["TopMetal2", 136.760, 9.460],
    ["TopMetal2", 212.460, 9.460],
    ["TopMetal2", 288.160, 9.460],
    ["TopMetal2", 363.860, 9.460],
    ["TopMetal2", 439.560, 9.460],
    ["TopMetal2", 515.260, 9.460],
    ["TopMetal2", 590.960, 9.460],
    ["TopMetal2", 666.660, 9.460],
    ["TopMetal2", 742.360, 9.460],
    ["TopMetal2", 818.060, 9.460],
    ["TopMetal2", 893.760, 9.460],
    ["TopMetal2", 969.460, 9.460],
    ["TopMetal2", 1045.160, 9.460],
    ["TopMetal2", 1120.860, 9.460],
    ["TopMetal2", 1196.560, 9.460],
    ["TopMetal2", 1272.260, 9.460],
    ["TopMetal2", 1347.960, 9.460],
    # south-2, 19 points
    ["TopMetal2", 1423.660, 9.460],
    ["TopMetal2", 1499.360, 9.460],
    ["TopMetal2", 1575.060, 9.460],
    ["TopMetal2", 1650.760, 9.460],
    ["TopMetal2", 1726.460, 9.460],
    ["TopMetal2", 1802.160, 9.460],
    ["TopMetal2", 1877.860, 9.460],
    ["TopMetal2", 1953.560, 9.460],
    ["TopMetal2", 2029.260, 9.460],
    ["TopMetal2", 2104.960, 9.460],
    ["TopMetal2", 2180.660, 9.460],
    ["TopMetal2", 2256.360, 9.460],
    ["TopMetal2", 2332.060, 9.460],
    ["TopMetal2", 2407.760, 9.460],
    ["TopMetal2", 2483.460, 9.460],
    ["TopMetal2", 2559.160, 9.460],
    ["TopMetal2", 2634.860, 9.460],
    ["TopMetal2", 2710.560, 9.460],
    ["TopMetal2", 2786.260, 9.460],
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

# Release 1.2 as the ECO's start
# The ECO may add, remove and resize cells and reroute nets, but pins, outline, the clock tree and
# every cell that it does not name must stay where release 1.2 has them. Names in except are
# written as sign-off prints them, with dots between levels (u_core.u_regs._1400_), and each must
# match a change.
[frozen]
start = "$build/esker_vpu/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_regs.*"]
reason = "the AHB registers are the one module that the patch changes: the ECO removes the cells of their changed registers' old cones, moves the 4 cfg_table_addr registers from clockgate$_35 to the ungated core clock, as the patched synthesis clocks them, and adds the six push registers on the ungated core clock"

# Size of the ECO
# From the patch (runs/eco_march_readback.rst): the patched synthesis gives the 30 changed and
# added registers' cones 109 cells, with 6 added flops and two inverters for each of the 16 bits
# now held in complement, 147 cells, and at most one cell for each tree that a new flop joins
# (clock, reset, scan enable), a tie cell for each of the 2 clock gates whose registers all change,
# and one fanout buffer for each of the 8 leaf nets of the cones that already drive 6 pins in the
# release and so may go over the limit of 8. The release's synthesis gives the 24 changed
# registers' old cones 116 cells. No cell is resized. A net is rerouted where a pin of an added or
# removed cell lies on it (625 pins in this ECO) or where a start cell's pin changes net without
# one (the 16 scan inputs after the complement bits and the clock pins of the 4 moved registers),
# so at most 645 nets, the router's disturbed neighbours among them.
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 116

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 645
