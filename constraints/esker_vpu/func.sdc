# Functional mode

# Every group runs on its functional clock with every scan path deselected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside the test modes, which also stops the slot counter.
set_case_analysis 0 [get_ports scan_clk]
