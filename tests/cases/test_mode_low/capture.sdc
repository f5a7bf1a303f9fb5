# Scan capture mode with test_mode held low

# With test_mode low the group clock muxes take core_clk and fabric_clk, which the test
# constraints do not create, so no register behind the muxes has a clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Resets
# The tester holds both reset pins high through shift and capture.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
