# Functional mode

# The lane runs on the core clock with every scan path deselected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
