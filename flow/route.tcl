# Detailed route on the judged global route, with extraction for timing

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/5_1_grt.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
file mkdir $results/reports

detailed_route -output_drc $results/reports/drt.rpt -top_routing_layer Metal5 -verbose 1

# Extraction
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef

write_db $results/5_2_route.odb
write_verilog $results/5_2_route.v
write_def $results/5_2_route.def

# Violations left
set violations 0
if {[file exists $results/reports/drt.rpt]} {
    set file [open $results/reports/drt.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts [format "route: %d violations, setup %.3f ns, hold %.3f ns" $violations \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
