# Placed timing at the slow corner in one mode

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set mode $::env(MODE)
read_db $results/3_place.odb
source flow/libraries.tcl
source flow/load.tcl
estimate_parasitics -placement

file mkdir $results/reports
set prefix $results/reports/place_$mode
report_worst_slack -max > $prefix.summary.rpt
report_tns -max >> $prefix.summary.rpt
report_worst_slack -min >> $prefix.summary.rpt
report_tns -min >> $prefix.summary.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_checks -unconstrained -group_path_count 5 > $prefix.unconstrained.rpt
set file [open $prefix.summary.rpt]
puts "$mode: [read $file]"
close $file
