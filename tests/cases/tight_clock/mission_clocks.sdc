# Top clocks in func, with the core clock too fast for the layout

# Core clock at 4.0 ns against the 6.45 ns of the specification
create_clock -name core_clk -period 4.0 [get_ports core_clk]

# Fabric clock
create_clock -name fabric_clk -period 13.33 [get_ports fabric_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock domain crossings
# core_clk and fabric_clk are asynchronous. They meet only at synchronizers and at handshake
# registers that are read once a synchronized flag is seen, so each direction is bounded to one
# core period with the clock latency left out, and hold between them is not checked.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
