# Scan capture mode

# The group muxes take the scan clock, and scan_en low bypasses the slot gates and delay lines,
# so all five groups take the same pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
