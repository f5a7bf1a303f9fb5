# Timing of a stage in one mode

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $results/$stage.odb
source flow/libraries.tcl
set trees [expr {$stage ne "3_place"}]
set ::clock_tree_built $trees
source flow/load.tcl
if {$trees} {
    set_propagated_clock [all_clocks]
}
if {$stage in {5_2_route 5_3_capture}} {
    source flow/extraction.tcl
    read_corner_wires $stage
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

file mkdir $results/reports
set prefix $results/reports/${stage}_$mode
report_worst_slack -max > $prefix.summary.rpt
report_tns -max >> $prefix.summary.rpt
report_worst_slack -min >> $prefix.summary.rpt
report_tns -min >> $prefix.summary.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_checks -unconstrained -group_path_count 5 > $prefix.unconstrained.rpt
if {$trees} {
    report_clock_latency > $prefix.clock.rpt
    report_clock_skew >> $prefix.clock.rpt
}
report_design_area >> $prefix.summary.rpt
set file [open $prefix.summary.rpt]
puts "$stage $mode: [read $file]"
close $file
