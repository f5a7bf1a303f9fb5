# Top ports in func and bist

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.04 [get_ports st_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# West edge: dispatch, load request and load return
set west_inputs [get_ports {disp_valid disp_data* ldq_ready ldr_valid ldr_data*}]
set west_outputs [get_ports {disp_ready ldq_valid ldq_addr* ldr_ready}]
set_input_delay {*}$core -max 2.6 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 2.6 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# East edge: store
set_input_delay {*}$core -max 3.2 [get_ports st_ready]
set_input_delay {*}$core -min 0.0 [get_ports st_ready]
set_output_delay {*}$core -max 3.2 [get_ports {st_valid st_addr* st_data* st_strb*}]
set_output_delay {*}$core -min 0.0 [get_ports {st_valid st_addr* st_data* st_strb*}]

# North edge: AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 6.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 6.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# North edge: scan chains
# The chain ends carry no data in func and bist, and the chip holds scan_in still there. They
# are timed on the core clock so that no chain head or tail is left unconstrained, the outputs at
# half the period and the inputs at a quarter. The inputs into the lanes carry up to 1 ns of
# delay cells for their hold in capture, which half a period left no room for.
set_input_delay {*}$core -max 1.6 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.2 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Asynchronous resets
# Both resets assert asynchronously and are released through a two-stage synchronizer on their
# own clock, and the store unit has one of its own on the core clock. The bound and the hold
# exception cover only the paths into these synchronizers' flops. Past them every reset is timed
# from its synchronizer's clock, and the bypass for test mode is off here.
set reset_synchronizers [get_pins {u_test_ctrl/u_*reset*_sync/u_sync/*/RESET_B u_core/u_store/u_reset_sync/u_sync/*/RESET_B}]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_synchronizers
