# Scan shift mode

# The group muxes take the scan clock, and scan_en high selects the staggered taps.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds both reset pins high through shift and capture, and changes them only while
# scan_clk is stopped. In test mode they reach every flop through the synchronizers' bypass, so
# they carry no timed edge in these modes.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# Paths between groups
# Every chain stays within its group and every flop samples its scan input while scan_en is high,
# so a path from one group's clock to another's ends on a functional input that is not sampled:
# a flop's D pin or a lane input that the lane registers at its pin. The kit's scan flops and the
# lanes' views time those inputs all the same, so such paths are false in shift. The chain lists
# and the scan shift simulation of the final netlists show both conditions.
set groups {scan_clk_top scan_clk_lane0 scan_clk_lane1 scan_clk_lane2 scan_clk_lane3}
foreach launch $groups {
    set others [lsearch -all -inline -not -exact $groups $launch]
    # From one group to the other four, as above
    set_false_path -from [get_clocks $launch] -to [get_clocks $others]
}
