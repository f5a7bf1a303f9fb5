# vpu_lane: the lane partition, hardened once and placed four times in esker_vpu.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 26,000 cells, as a ceiling.
cells = 52000

[limits]
# Static drop is 2% per rail at 1.25 times the workload's power, shared
# between the levels: 0.4% here and 1.2% at the top, at the workload's power.
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock in functional and memory BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# Scan shift clock in shift and capture modes
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Uncertainty for every other clock and mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# The lane's outline as frozen with the RTL: 1902.24 x 514.08 um
[[goal]]
figure = "die_area_um2"
max = 978000
