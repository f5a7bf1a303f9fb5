# esker_vpu: the top, with four vpu_lane partitions.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the estimate of 28,000 cells, as a ceiling.
cells = 56000

[limits]
# Static drop is 2% per rail at 1.25 times the workload's power, shared
# between the levels: 1.2% here and 0.4% in each lane, at the workload's power.
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# Longest bound on a crossing between core_clk and fabric_clk, or on an asynchronous input
max_delay_ns = 6.45

# Core clock, 155 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# Fabric clock, 75 MHz, asynchronous to core_clk
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "bist"]
period_ns = 13.33
uncertainty_ns = [0.05, 0.2]

# Scan clock, 50 MHz from a pad, and its five group clocks
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Uncertainty for every other clock and mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# West edge: dispatch, load request and load return
[[timing.port]]
name = ["disp_*", "ldq_*", "ldr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# East edge: store, across a channel from the memory's write side
[[timing.port]]
name = ["st_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# North edge: AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Every port in shift and capture, scan pins included, at the tester's timing
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Store outputs drive the channel to the memory's write side
[[timing.port]]
name = ["st_*"]
load_ff = 40

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput of the chained load, vmacc.vx and store workload: one
# element group per lane per cycle at 64-bit lanes (32 int8 MACs), half at 32-bit lanes
[[goal]]
figure = "macs_per_cycle_at_64_bit_lanes"
value = "bench_macs_per_cycle * 64 / bench_lane_width"
min = 31.9

# Load element group at the west ports to the store of its vmacc.vx result at the east ports
[[goal]]
figure = "bench_chain_latency_cycles"
max = 15

# The block's place in the chip's die plan: 7 mm2 at most
[[goal]]
figure = "die_area_um2"
max = 7000000
