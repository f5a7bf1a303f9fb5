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
# edge for each rail, each at the end of one strap. The table is written from the power grid's
# supply_taps.txt by scripts/power_sources.py.
[power]
sources.VDD = [
    # north-1
    ["TopMetal2", 518.120, 2217.040],
    # north-2
    ["TopMetal2", 1493.120, 2217.040],
    # north-3
    ["TopMetal2", 2468.120, 2217.040],
    # south-1
    ["TopMetal2", 743.120, 9.380],
    # south-2
    ["TopMetal2", 2168.120, 9.380],
]
sources.VSS = [
    # north-1
    ["TopMetal2", 480.620, 2217.040],
    # north-2
    ["TopMetal2", 1455.620, 2217.040],
    # north-3
    ["TopMetal2", 2430.620, 2217.040],
    # south-1
    ["TopMetal2", 705.620, 9.380],
    # south-2
    ["TopMetal2", 2205.620, 9.380],
]

# Resets
# A reset pin asserts at once only in its own domain. The other domain sees the synchronized reset
# through the AHB registers' synchronizers below.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_test_ctrl/u_core_reset_sync/u_sync/metastable", "u_test_ctrl/u_core_reset_sync/u_sync/q", "u_core/u_store/u_reset_sync/u_sync/metastable", "u_core/u_store/u_reset_sync/u_sync/q"]
modes = ["func", "bist"]
reason = "the core reset asserts asynchronously into the core domain alone and is released through two-stage synchronizers on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_test_ctrl/u_fabric_reset_sync/u_sync/metastable", "u_test_ctrl/u_fabric_reset_sync/u_sync/q"]
modes = ["func", "bist"]
reason = "the fabric reset asserts asynchronously into the fabric domain alone and is released through a two-stage synchronizer on fabric_clk"

# Each domain's synchronized reset, seen by the other end of the AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl/u_core_reset_sync/u_sync/q"]
to = ["u_core/u_regs/u_core_up_sync/metastable"]
modes = ["func", "bist"]
reason = "synchronized core reset, taken on fabric_clk by two stages that only the fabric reset clears, so that it asserts and releases on a fabric_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl/u_fabric_reset_sync/u_sync/q"]
to = ["u_core/u_regs/u_fabric_up_sync/metastable"]
modes = ["func", "bist"]
reason = "synchronized fabric reset, taken on core_clk by two stages that only the core reset clears, so that it asserts and releases on a core_clk edge"

# AHB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_regs/request_toggle"]
reason = "fabric side request toggle, synchronized on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_regs/request_word", "u_core/u_regs/request_write", "u_core/u_regs/request_data"]
to = ["u_core/u_regs/core_word", "u_core/u_regs/core_write", "u_core/u_regs/core_data", "u_core/u_regs/dispatch_enable"]
reason = "request payload, which has no reset and changes only at the next request, taken into core registers and decoded for the dispatch stop in the cycle in which the toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_regs/ack_toggle"]
reason = "core side acknowledge toggle, synchronized on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_regs/response_data", "u_core/u_regs/response_error"]
to = ["u_core/u_regs/core_read_data", "u_core/u_regs/bus_state"]
reason = "response payload, which has no reset and changes only with the next answer, taken in the cycle in which the acknowledge toggle arrives"

# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes only haddr[7:0] of its 256-byte window, serves every burst as single transfers, ignores the protection bits, and tells an active transfer by htrans[1] alone"
