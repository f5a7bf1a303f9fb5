# Scan shift with scan_en held low, so the stagger muxes pass the pad clock to every group

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
