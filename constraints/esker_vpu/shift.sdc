# Scan shift mode

# The group muxes take the scan clock, and scan_en high selects the staggered taps.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Paths between groups
# Every flop samples its scan input in shift and every chain stays within its group, so paths from
# the top group into a lane end on functional inputs that are not sampled, or on resets that the
# tester holds. Their hold across the stagger is not checked, while setup still is.
set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks {scan_clk_lane0 scan_clk_lane1 scan_clk_lane2 scan_clk_lane3}]
