# Scan capture mode

# The group muxes take the scan clock, and scan_en low bypasses the slot gates and delay lines,
# so all five groups take the same pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Resets
# The tester holds both reset pins high through shift and capture, and changes them only while
# scan_clk is stopped. In test mode they reach every flop through the synchronizers' bypass, so
# they carry no timed edge in these modes.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
