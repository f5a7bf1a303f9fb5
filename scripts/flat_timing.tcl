# Flat timing of the top with its four lanes, from each level's netlist and parasitics of one stage

set build $::env(BUILD)
set stage $::env(STAGE)
set lane_stage $::env(LANE_STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set limit $::env(SLACK_LIMIT)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $build/vpu_lane/$lane_stage.v
read_verilog $build/esker_vpu/$stage.v
link_design esker_vpu

# Lane clock pins as references
# The test constraints count each lane's scan ports from the lane's clock pin. Here that pin is a
# pin of a module, which has no arrival (the timer crashes on such a reference), so the reference
# moves to a pin that it drives inside the lane, a few picoseconds further on. Behind the tree
# that is the root buffer alone, and before it every load sees the same ideal edge. The ports
# that get a reference here keep it, because the timer writes no reference pin into its SDC.
set referenced {}
proc inner_reference {words} {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { return $words }
    foreach port [lindex $words end] { dict set ::referenced [get_full_name $port] 1 }
    if {![get_property [lindex $words $at+1] is_hierarchical]} { return $words }
    lset words $at+1 [lindex [get_pins -of_objects [get_nets [get_full_name [lindex $words $at+1]]]] 0]
    return $words
}

foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} "sdc_$command {*}\[inner_reference \$args\]"
}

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
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
if {$trees} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}

# Clock reconvergence
# A common pin is credited only where launch and capture cross it on the same edge. A budget with
# a reference pin gets the credit on its generated clock's source path, which holds the slot delay
# lines in shift, and none on the clock network behind it.
set sta_crpr_enabled 1
set sta_crpr_mode same_transition

# Reference registers
# Each register's arrival is taken midway between early and late on the clock's rising edge, and
# the top register nearest the mean of the top's own serves as the reference pin.
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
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
# Delays that were read without a reference pin are removed and set again.
set reports $build/flat_timing
file mkdir $reports
set prefix $reports/${stage}_${mode}_$corner
if {$trees} {
    write_sdc -no_timestamp $prefix.ports.sdc
    set file [open $prefix.ports.sdc]
    set lines [lsearch -all -inline -regexp [split [read $file] \n] {^set_(input|output)_delay }]
    close $file
    foreach line $lines {
        if {![regexp {^(set_\S+) .*-clock \[get_clocks \{(\S+)\}\].* (\[get_(?:ports|pins) \{(.*)\}\])$} $line -> command clock target port]} {
            error "flat_timing: no port delay in '$line'"
        }
        if {[dict exists $referenced $port]} continue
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
set checks {setup max}
if {$trees} {
    report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold.rpt
    lappend checks hold min
}

# Untimed endpoints
# An endpoint that no clock reaches, or a register with no clock, leaves a path untimed. Registers
# whose clock pin the mode holds constant carry no path and are left out (the slot counter and slot
# gates while scan_clk is held low in func and bist). Input ports that drive nothing (the AHB
# address bits above 7, hburst, hprot and htrans[0]) carry none either, and this timer does not
# list them.
proc carries_no_path {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    set cell [get_cells -of_objects $pin]
    with_output_to_variable text [list report_constant $cell]
    foreach clock_pin [get_pins -of_objects $cell -filter is_clock] {
        if {[regexp -line "^[get_property $clock_pin lib_pin_name] (\\S+)$" $text -> value] && $value in {0 1}} { return 1 }
    }
    return 0
}

# The timer lists a register without a clock only where some clock might reach it, so the
# register clock pins that no clock reaches are added here.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set listed [lmap line [split $text \n] { if {![regexp {^  (\S+)$} $line -> name]} continue; set name }]
set clockless [lmap pin [all_registers -clock_pins] { if {[llength [get_property $pin clocks]]} continue; get_full_name $pin }]
set untimed {}
set left_out 0
foreach name [lsort -unique [concat $listed $clockless]] {
    if {[carries_no_path $name]} {
        incr left_out
    } else {
        lappend untimed $name
    }
}
set file [open $prefix.untimed.rpt w]
puts $file $text
puts $file "Register clock pins that no clock reaches: [llength $clockless]"
foreach name $clockless {
    puts $file "  $name"
}
close $file

# Verdict
# Each check fails on a worst slack below minus the limit, in ns, and the whole run fails on any
# untimed endpoint or register. The worst path is read before the total, because the timer frees
# the paths that it found at its next search.
set failed 0
foreach {check side} $checks {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        puts [format "flat_timing %s %s %s %s: no path" $stage $mode $corner $check]
        continue
    }
    set wns [get_property $worst slack]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    with_output_to_variable text [list report_tns -$side -digits 6]
    regexp {(-?[0-9.]+)\s*$} $text -> tns
    set verdict [expr {$wns < -$limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "flat_timing %s %s %s %s: WNS %.3f ns, TNS %.2f ns, limit -%.3f ns: %s, from %s to %s" \
        $stage $mode $corner $check $wns $tns $limit $verdict $from $to]
}
set verdict [expr {[llength $untimed] ? "FAIL" : "PASS"}]
if {$verdict eq "FAIL"} { incr failed }
puts [format "flat_timing %s %s %s untimed: %d endpoints or registers%s, %d without a path left out: %s" \
    $stage $mode $corner [llength $untimed] [expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}] $left_out $verdict]
puts [format "flat_timing %s %s %s time: %.0f s" $stage $mode $corner [elapsed_run_time]]
exit [expr {$failed > 0}]
