# Top ports in shift and capture, with the lanes' scan ports counted from the scan clock ahead of
# the slot gates

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.04 [get_ports st_*]

source /opt/signoff/sdc.tcl

# Scan chains of each lane
# Each lane's chains take a contiguous slice of scan_in and scan_out after the top's own chains.
# Here they count from scan_clk at the undelayed input of the lane's stagger mux, which the lane's
# flops share only up to the clock trunk.
set lane_chains [llength [get_pins u_lane0/scan_in*]]
set top_chains [expr {[llength [get_ports scan_in*]] - 4 * $lane_chains}]
set lane_ports {}
foreach lane {0 1 2 3} {
    set outside [list -clock scan_clk -reference_pin [get_pins u_test_ctrl/u_stagger_lane$lane/u_cell/A0]]
    set first [expr {$top_chains + $lane * $lane_chains}]
    set inputs {}
    set outputs {}
    for {set chain $first} {$chain < $first + $lane_chains} {incr chain} {
        lappend inputs "scan_in\[$chain\]"
        lappend outputs "scan_out\[$chain\]"
    }
    lappend lane_ports {*}$inputs {*}$outputs
    set_input_delay {*}$outside -max 10.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    set_output_delay {*}$outside -max 10.0 [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

# Every other port on the top group's clock
set outside [at_mean_arrival scan_clk_top]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $lane_ports} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $lane_ports} { lappend outputs $port }
}
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
