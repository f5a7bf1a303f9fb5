# Lane ports in func and bist

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# Every port faces a top register one cycle (6.25 ns) away. The lane keeps 2.25 ns to its pin registers, 2.75 ns
# for the store head refill behind st_pop, 3.75 ns for its reset tree and 1.25 ns after its output registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue, load and configuration inputs
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {st_pop rst_n}} { lappend inputs $port }
}
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Store handshake
set_input_delay {*}$outside -max 3.5 [get_ports st_pop]
set_input_delay {*}$outside -min 0.0 [get_ports st_pop]

# Reset
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Outputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
