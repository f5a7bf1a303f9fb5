# Hold repair in capture on the routed top

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/5_2_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(CAPTURE_SDC_FILES)
source flow/load.tcl
source flow/repair.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source flow/extraction.tcl
read_corner_wires 5_2_route

# Scan and AHB inputs only
# Paths that start at registers are left to the repairs in func, because in test mode they
# include the crossings between the fabric and core trees. So are the other inputs: delay added
# to them here, with no setup repair in func after it, took 0.9 ns from the load return path.
# The AHB inputs have 6 ns or more of setup slack on the fabric clock in func, and in run 24
# their hold into the gated fabric registers came out at +0.001 ns in shift and capture. So did
# the AHB registers' own handshake paths between the two trees (-0.006 ns in flat timing), whose
# func timing is a crossing bound of a whole core period, so they are repaired here too.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![string match u_core/u_regs/* [get_full_name $pin]]} { lappend register_clocks $pin }
}
# Scan hops into the AHB registers and the test control join flops of different trees in
# test mode, which the repairs in func never see. With the push registers of release 1.4 the
# chains changed, and such a hop (u_calendar fire_mask to u_regs core_read_data) came out of
# flat timing at +0.002 ns in shift and capture at the fast corner, so those endpoints are
# repaired here as well.
set repaired_modules {u_core/u_regs/* u_test_ctrl/*}
set other_data {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match [lindex $repaired_modules 0] $name] && ![string match [lindex $repaired_modules 1] $name]} {
        lappend other_data $pin
    }
}
set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
set_false_path -hold -from $register_clocks -to [concat $other_data [all_outputs] $lane_inputs]
set others {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_full_name $port]] && ![string match ahb_* [get_full_name $port]]} { lappend others $port }
}
set_false_path -hold -from $others

# Cells keep their size
# The repair times the fast corner's wires, whose capacitance sign-off takes at 0.88 of the
# extracted value, against 1.12 at the slow corner. It downsized the port buffer of scan_in[30]
# from sg13g2_buf_4 to sg13g2_buf_1 to add delay in one run, and a buffer on the long wire from
# scan_in[40] to lane 1 from sg13g2_buf_4 to sg13g2_buf_1 in run 24, and each long wire then read
# over its limit of 300 fF at the slow corner. Hold delay is added by cells of its own, so every
# cell keeps its size here, and only the port buffers stay kept after the stage.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend kept_cells $inst
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { dict set port_buffers [$inst getName] 1 }
    }
}
puts "capture: [llength $kept_cells] cells keep their size, [dict size $port_buffers] of them port buffers"
set before [expr {[sta::worst_slack_cmd min] * 1e9}]
# The repair extracts from the fast corner's rules, where hold is closest.
if {$before < $::env(CAPTURE_HOLD_MARGIN)} {
    routed_repair [corner_rules fast] $results/reports/drt_capture.rpt \
        [list -skip_design -hold_margin $::env(CAPTURE_HOLD_MARGIN)]
}
foreach inst $kept_cells {
    if {![dict exists $port_buffers [$inst getName]]} { $inst setDoNotTouch 0 }
}
extract_corners 5_3_capture
set after [expr {[sta::worst_slack_cmd min] * 1e9}]

write_db $results/5_3_capture.odb
write_verilog $results/5_3_capture.v
write_def $results/5_3_capture.def

# Judgement
# The stage fails on a violation of the router's rules or on hold that still misses in capture.
set violations 0
if {[file exists $results/reports/drt_capture.rpt]} {
    set file [open $results/reports/drt_capture.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts [format "capture: hold on scan, AHB input and AHB register paths %.3f ns before and %.3f ns after the repair, %d violations" \
    $before $after $violations]
if {$violations || $after < 0} {
    error "capture: the routed top misses hold in capture or has router violations"
}
