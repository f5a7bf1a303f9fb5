# Top clocks in shift and capture, with the scan clock too fast for the port budgets

# Scan clock at 8.0 ns against the 20 ns of the specification
create_clock -name scan_clk -period 8.0 [get_ports scan_clk]

# Group clocks
# Each group clock is created at the output of its stagger mux, and the group clock muxes pass it
# on in test mode. As combinational clocks their latency leaves out the slot counter behind the gates.
create_generated_clock -name scan_clk_top -source [get_ports scan_clk] -combinational [get_pins u_test_ctrl/u_stagger_top/u_cell/X]
foreach lane {0 1 2 3} {
    # Lane group clock, created like the top's
    create_generated_clock -name scan_clk_lane$lane -source [get_ports scan_clk] -combinational [get_pins u_test_ctrl/u_stagger_lane$lane/u_cell/X]
}

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
