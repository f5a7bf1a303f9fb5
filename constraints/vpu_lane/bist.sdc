# Memory BIST mode

# The march controller runs on the core clock, so test and scan stay off as in func.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
