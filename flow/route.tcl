# Detailed route on the judged global route, with extraction for timing

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/5_1_grt.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/load.tcl
source flow/repair.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
file mkdir $results/reports

detailed_route -output_drc $results/reports/drt.rpt -top_routing_layer Metal5 -verbose 1

# Extraction
source flow/extraction.tcl
extract_corners 5_2_route

# Repair on the routed wires where timing fails
# The repair extracts again after each round, from the slow corner's rules, so that it reads setup
# as sign-off does. Hold at the fast corner moved by about 1 ps between the slow and fast corners'
# wires of run 16, so those serve the hold repair too. A level may still keep a setup margin.
set margin 0.0
set options {}
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
    set margin $::env(ROUTED_SETUP_MARGIN)
    set options [list -setup_margin $margin]
}
if {[sta::worst_slack_cmd max] * 1e9 < $margin || [sta::worst_slack_cmd min] < 0} {
    routed_repair [corner_rules slow] $results/reports/drt.rpt $options
    extract_corners 5_2_route
}

write_db $results/5_2_route.odb
write_verilog $results/5_2_route.v
write_def $results/5_2_route.def

# Judgement of the routed layout
# It fails on a violation of the router's rules, an open or unrouted net, a cell whose supply pin
# has no net, a port without its buffer, or negative slack at either corner.
set violations 0
if {[file exists $results/reports/drt.rpt]} {
    set file [open $results/reports/drt.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set faults [wiring_faults]

set unrouted 0
set unpowered 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
    }
}

set bare [llength [bare_ports]]

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set verdict [expr {$violations + $unrouted + $unpowered + $bare == 0 && $faults == 0 && $setup >= 0 && $hold >= 0 ? "pass" : "fail"}]
set file [open $results/reports/route_judge.rpt w]
puts $file "violations $violations"
puts $file "wiring faults $faults"
puts $file "unrouted nets $unrouted"
puts $file "supply pins without a net $unpowered"
puts $file "ports without a buffer $bare"
puts $file [format "setup %.3f ns" $setup]
puts $file [format "hold %.3f ns" $hold]
puts $file "judge: $verdict"
close $file
puts [format "route: %d violations, %d wiring faults, %d unrouted, %d supply pins without a net, %d ports without a buffer, setup %.3f ns, hold %.3f ns, judged %s" \
    $violations $faults $unrouted $unpowered $bare $setup $hold $verdict]
