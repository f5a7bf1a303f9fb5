# Memory BIST mode

# The march controllers run on the core clock, so test and scan stay off as in func.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside the test modes, which also stops the slot counter.
set_case_analysis 0 [get_ports scan_clk]
