# Global route with timing repair on its wires, and the judgement before detailed routing

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/4_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/load.tcl
source flow/repair.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
file mkdir $results/reports

# Capacity
# Metal2 is held back most, so that detailed routing finds room at the pins.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# Route, repair on the routes, route again
# The route fails where demand stays over the real capacity. It is then run again with the
# congestion allowed, so that the database and the report of the crowded places are kept.
proc route {report} {
    if {[catch {global_route -congestion_report_file $report} message]} {
        puts "grt: $message"
        global_route -allow_congestion -congestion_report_file $report
        return 1
    }
    return 0
}
route $results/reports/grt_congestion.rpt
estimate_parasitics -global_routing
repair_design -cap_margin $::env(GRT_CAP_MARGIN)
upsize_long_wire_drivers
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
set overflow [route $results/reports/grt_congestion.rpt]
estimate_parasitics -global_routing

# Second round where setup still fails
# The new route moves wires that the first repair counted on, mostly long nets between the
# regions. A second repair on the new routes is kept only if the worst slack improves.
set before [sta::worst_slack_cmd max]
if {$before < 0} {
    trial_begin
    repair_setup
    detailed_placement
    set again [route $results/reports/grt_congestion_second.rpt]
    estimate_parasitics -global_routing
    set better [expr {[sta::worst_slack_cmd max] > $before && $again <= $overflow}]
    puts [format "grt: second round %.3f ns to %.3f ns, %s" [expr {$before * 1e9}] \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {$better ? "kept" : "taken back"}]]
    trial_end $better
    if {$better} {
        set overflow $again
        file rename -force $results/reports/grt_congestion_second.rpt $results/reports/grt_congestion.rpt
    }
    estimate_parasitics -global_routing
}

write_db $results/5_1_grt.odb
write_verilog $results/5_1_grt.v

# Parasitics for flat timing
# The estimate is the same at both corners, so the slow corner's file is kept under the stage's name.
estimate_parasitics -global_routing -spef_file $results/5_1_grt.spef
file rename -force $results/5_1_grt_slow.spef $results/5_1_grt.spef
file delete $results/5_1_grt_fast.spef

# Judgement before detailed routing
# Detailed routing starts only from a route without overflow whose setup slack at the slow
# corner is within GRT_SLACK_LIMIT of being met.
set crowded 0
if {$overflow} {
    set file [open $results/reports/grt_congestion.rpt]
    set crowded [regexp -all -line {^violation type} [read $file]]
    close $file
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set verdict [expr {!$overflow && $setup >= -$::env(GRT_SLACK_LIMIT) ? "pass" : "fail"}]
set file [open $results/reports/grt_judge.rpt w]
puts $file [format "overflow %s (%d crowded places)" [expr {$overflow ? "yes" : "no"}] $crowded]
puts $file [format "setup %.3f ns" $setup]
puts $file [format "hold %.3f ns" $hold]
puts $file "judge: $verdict"
close $file
puts [format "grt: overflow %s, setup %.3f ns, hold %.3f ns, judged %s" [expr {$overflow ? "yes" : "no"}] $setup $hold $verdict]
