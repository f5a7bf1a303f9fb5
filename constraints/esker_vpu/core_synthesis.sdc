# The top's own logic (vpu_core), for its synthesis alone
#
# vpu_core is synthesized apart from the top so that its clock ports are clocks to synthesis and
# the enables of its registers become clock gates; the test controller's group clock multiplexers
# drive these ports from outside. The layout and sign-off time the whole top with the top's own
# constraints; this file only sets the budgets at the edge of vpu_core.
#
# Every input is timed, the reset and test inputs too, so that the enable logic behind them is
# timed and synthesis may gate it. The only exceptions here are the two clock domain crossings of
# the AHB registers, which the top's constraints bound the same way.

# Clocks, as at the top
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name fabric_clk -period 13.33 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Clock domain crossings
# core_clk and fabric_clk are asynchronous and meet only at synchronizers and at handshake
# registers that are read once a synchronized flag is seen, as in the top's constraints.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.04 [get_ports st_*]

# Top ports, with the top's budgets
set west_inputs [get_ports {disp_valid disp_data* ldq_ready ldr_valid ldr_data*}]
set west_outputs [get_ports {disp_ready ldq_valid ldq_addr* ldr_ready}]
set_input_delay -clock core_clk 2.6 $west_inputs
set_output_delay -clock core_clk 2.6 $west_outputs
set_input_delay -clock core_clk 3.2 [get_ports st_ready]
set_output_delay -clock core_clk 3.2 [get_ports {st_valid st_addr* st_data* st_strb*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay -clock fabric_clk 6.0 $ahb_inputs
set_output_delay -clock fabric_clk 6.0 $ahb_outputs

# Lane pins
# The lanes register every input at their pins and drive every output from a register. Synthesis
# takes clocks as ideal, so these budgets are allowances of about 40% of the period for an
# input and 25% for an output, which leave room for the lanes' own setup and clock-to-output and
# for the wires across the column. The layout times the lane pins on the lanes' own views.
set lane_inputs [get_ports {lane_st_valid* lane_st_data* lane_st_strb* bist_busy* bist_done* bist_fail*}]
set lane_outputs [get_ports {freeze iss_* ld_data* st_pop cfg_*}]
set_input_delay -clock core_clk 2.6 $lane_inputs
set_output_delay -clock core_clk 1.6 $lane_outputs

# Resets and test mode
# The synchronized resets come from two-stage synchronizers in the test controller, on the clock
# of the logic that they reset, so they are timed from that clock like any register output. Each
# also reaches the other clock's end of the AHB handshake through a synchronizer there, which the
# crossing bounds above cover. The raw core reset enters only the store unit's own synchronizer. test_mode changes only while the
# clocks are stopped; it is timed here as a quasi-static input so that nothing behind it counts as
# untimed.
set_input_delay -clock core_clk 1.0 [get_ports {core_rst_sync_n core_rst_n test_mode}]
set_input_delay -clock fabric_clk 1.0 [get_ports fabric_rst_sync_n]
