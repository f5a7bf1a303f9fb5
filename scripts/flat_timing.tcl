# Flat timing of the top with its four lanes, from each level's netlist and parasitics of one stage

set build $::env(BUILD)
set stage $::env(STAGE)
set lane_stage $::env(LANE_STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set limit $::env(SLACK_LIMIT)
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $build/vpu_lane/$lane_stage.v
read_verilog $build/esker_vpu/$stage.v
link_design esker_vpu

# Constraints
# Port budgets count from the mean clock arrival of the level's own registers, where the lanes' are
# inside their blocks. Here the lanes' registers are leaf cells of the top, and the helper that the
# SDC calls would count them into the mean, so the SDC is read as before the tree, with plain clock
# edges, and behind a tree every port delay is set again against the top's own mean.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set trees [expr {$stage ne "3_place"}]
set ::clock_tree_built 0
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source flow/repair.tcl
signoff_aim_off
if {$trees} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}

# Reference registers
# Each register's arrival is taken midway between early and late on the clock's rising edge, and
# the top register nearest the mean of the top's own serves as the reference pin.
proc rising_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc top_reference {clock lanes} {
    set own {}
    set all {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [rising_arrival $pin $clock]
        if {$time eq ""} continue
        lappend all $time
        if {[lsearch -exact $lanes [lindex [split [get_full_name $pin] /] 0]] < 0} { lappend own [list $pin $time] }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $own { lindex $item 1 }]] / [llength $own]}]
    set ranked [lsort -real -index 1 [lmap item $own { list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}] }]]
    set pin [lindex $ranked 0 0]
    puts [format "flat_timing reference %s: %s, mean of %d top registers %.3f ns, of all %d registers %.3f ns" \
        $clock [get_full_name $pin] [llength $own] $mean [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    return $pin
}

# Port delays against the references
# The delays as read carry no reference pin, so they can be removed and set again.
set reports $build/flat_timing
file mkdir $reports
set prefix $reports/${stage}_${mode}_$corner
if {$trees} {
    write_sdc $prefix.ports.sdc
    set file [open $prefix.ports.sdc]
    set lines [lsearch -all -inline -regexp [split [read $file] \n] {^set_(input|output)_delay }]
    close $file
    foreach line $lines {
        regexp {^(set_\S+) .*-clock \[get_clocks \{(\S+)\}\].* (\[get_\S+ \{.*\}\])$} $line -> command clock target
        if {![info exists reference($clock)]} { set reference($clock) [top_reference $clock $lanes] }
        set fall [expr {[string match "* -clock_fall *" $line] ? "-clock_fall" : ""}]
        set key $command,$clock,$fall,$target
        if {![info exists removed($key)]} {
            set removed($key) 1
            eval [list un$command -clock $clock] $fall $target
        }
        eval [string map [list "$command " "$command -reference_pin \$reference($clock) "] $line]
    }
}

# Parasitics of the top and of each lane copy, at the corner where a level has them
proc corner_wires {folder stage corner} {
    expr {[file exists $folder/${stage}_$corner.spef] ? "$folder/${stage}_$corner.spef" : "$folder/$stage.spef"}
}
read_spef [corner_wires $build/esker_vpu $stage $corner]
foreach lane $lanes {
    read_spef -path $lane [corner_wires $build/vpu_lane $lane_stage $corner]
}

# Reports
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
    puts [format "flat_timing %s %s %s %s: WNS %.3f ns, TNS %.2f ns, limit -%.3f ns: %s" \
        $stage $mode $corner $check $wns $tns $limit $verdict]
}
exit [expr {$failed > 0}]
