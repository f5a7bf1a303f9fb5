# Top ports in shift and capture

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.04 [get_ports st_*]

source /opt/signoff/sdc.tcl

# Scan chains of each lane
# Each lane's chains take a contiguous slice of scan_in and scan_out after the top's own chains,
# and are timed against that lane's group clock. The lane's registers lie inside its block, where
# no mean arrival can be taken, so its ports count from the group clock at the block's clock pin
# rather than at the group's stagger mux, 0.7 ns earlier.
set lane_chains [llength [get_pins u_lane0/scan_in*]]
set top_chains [expr {[llength [get_ports scan_in*]] - 4 * $lane_chains}]
set lane_ports {}
foreach lane {0 1 2 3} {
    set outside [list -clock scan_clk_lane$lane -reference_pin [get_pins u_lane$lane/clk]]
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
