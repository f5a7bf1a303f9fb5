# Flat timing of the top with its four lanes, from each level's netlist and parasitics of one stage

set build $::env(BUILD)
set stage $::env(STAGE)
set mode $::env(MODE)
set limit $::env(SLACK_LIMIT)
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $build/vpu_lane/$stage.v
read_verilog $build/esker_vpu/$stage.v
link_design esker_vpu

# Constraints
# Behind a clock tree the clocks propagate, and the port budgets count from the mean arrival.
set trees [expr {$stage ne "3_place"}]
set ::clock_tree_built $trees
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source flow/repair.tcl
signoff_aim_off
if {$trees} {
    set_propagated_clock [all_clocks]
}

# Parasitics of the top and of each lane copy
read_spef $build/esker_vpu/$stage.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $build/vpu_lane/$stage.spef
}

# Reports
set reports $build/flat_timing
file mkdir $reports
set prefix $reports/${stage}_$mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set results [list setup $setup_wns $setup_tns]
if {$trees} {
    report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold.rpt
    lappend results hold [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]
}

# Verdict
# Each check fails on a worst slack below minus the limit, in ns.
set failed 0
foreach {check wns tns} $results {
    set wns [expr {$wns * 1e9}]
    set tns [expr {$tns * 1e9}]
    set verdict [expr {$wns < -$limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "flat_timing %s %s %s: WNS %.3f ns, TNS %.2f ns, limit -%.3f ns: %s" \
        $stage $mode $check $wns $tns $limit $verdict]
}
exit [expr {$failed > 0}]
