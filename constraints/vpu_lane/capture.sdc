# Scan capture mode

# Every flop takes its functional input on the group's scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
