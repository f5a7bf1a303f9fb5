# Scan clock arrivals, scan port timing and scan_en arrivals of one level in one test mode, for check_stagger.py

set mode $::env(MODE)
set clock_port $::env(CLOCK_PORT)
set out [open $::env(OUT) w]
puts $out "level $::env(LEVEL) mode $mode database $::env(DB) parasitics $::env(PARASITICS)"

# Views at three corners
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# Layout and wires
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(PARASITICS)
} else {
    read_spef $::env(PARASITICS)
}

# Constraints of the mode
# The port budgets count from the tree's mean arrival, so the tree is marked as built.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source flow/repair.tcl
signoff_aim_off
set_propagated_clock [all_clocks]
puts $out "period [get_property [get_clocks $clock_port] period]"

# Clock times of a pin
# Returns the clock, the early and late rise after its rising edge, and the early and late fall
# after the pad's falling edge, or nothing when the pin has no rising or no falling clock.
proc clock_times {pin corner pad_fall} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock rise_early rise_late]} {
        return {}
    }
    if {![regexp "\\($clock v\\) r \\S+ f (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> fall_early fall_late]} {
        return {}
    }
    list $clock $rise_early $rise_late [expr {$fall_early - $pad_fall}] [expr {$fall_late - $pad_fall}]
}

# Data times of a pin from the pad clock, over both edges
proc data_times {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    set line [lindex [split [string range $text $at end] "\n"] 0]
    if {![regexp {r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $line -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]
}

# Slack and edge distance of the worst path
# The group is the capturing clock for inputs and the launching clock for outputs.
proc path_figures {side corner args} {
    with_output_to_variable text { report_checks {*}$args -path_delay $side -scene $corner -digits 4 }
    set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $text]
    if {[llength $edges] != 4 || ![regexp -line {^\s*(-?[0-9.]+)\s+slack } $text -> slack]} {
        return {}
    }
    if {[lsearch $args -to] >= 0} {
        regexp {Startpoint:[^)]*clocked by (\S+)\)} $text -> group
    } else {
        regexp {Path Group: (\S+)} $text -> group
    }
    if {![info exists group]} { return {} }
    list $group $slack [expr {[lindex $edges 3] - [lindex $edges 1]}]
}

# Register clock pins
# Blocks (the SRAMs and the lanes), clock gates and spare flops, whose clock is tied low, are no
# flops of a scan group.
set block [ord::get_db_block]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[string match spare_* [get_full_name $cell]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend register_pins $pin }
}
set lanes [get_cells -quiet -filter "ref_name == vpu_lane" *]

# Scan enable pins
# SCE of every scan flop and clock gate but the spare flops. An enable tied off by a tie cell (the
# slot gates' own test enable) takes no scan_en change and is only counted.
set enable_pins {}
set gate_clock_pins {}
set tied 0
foreach {kind pattern} {flop sg13g2_sdf* gate sg13g2_slgcp*} {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
        set name [get_full_name $cell]
        if {[string match spare_* $name]} continue
        set net [[[$block findInst $name] findITerm SCE] getNet]
        set tie 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set tie 1
                }
            }
        }
        if {$tie} {
            incr tied
            continue
        }
        lappend enable_pins $kind [get_pins $name/SCE]
        if {$kind eq "gate"} { lappend gate_clock_pins [get_pins $name/CLK] }
    }
}

foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_ports $clock_port] }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> pad_rise]} {
        error "stagger: no rising edge at $clock_port"
    }
    if {![regexp {\(\S+ v\) r \S+ f (-?[0-9.]+):} $text -> pad_fall]} {
        error "stagger: no falling edge at $clock_port"
    }
    puts $out "pad $corner $pad_rise $pad_fall"

    # Arrivals by clock
    # Each line holds the earliest early rise, the latest late rise, the mean rise, the earliest
    # early fall and the latest late fall of the clock's flops, and the earliest and latest flop.
    set groups {}
    set missing 0
    foreach pin $register_pins {
        set times [clock_times $pin $corner $pad_fall]
        if {![llength $times]} {
            incr missing
            continue
        }
        lassign $times clock rise_early rise_late fall_early fall_late
        set name [get_full_name $pin]
        if {![dict exists $groups $clock]} {
            dict set groups $clock [list 0 $rise_early $name $rise_late $name 0.0 $fall_early $fall_late]
        }
        lassign [dict get $groups $clock] count early first late last sum fall_first fall_last
        if {$rise_early < $early} { lassign [list $rise_early $name] early first }
        if {$rise_late > $late} { lassign [list $rise_late $name] late last }
        dict set groups $clock [list [incr count] $early $first $late $last \
            [expr {$sum + ($rise_early + $rise_late) / 2}] [expr {min($fall_first, $fall_early)}] \
            [expr {max($fall_last, $fall_late)}]]
    }
    dict for {clock figures} $groups {
        lassign $figures count early first late last sum fall_first fall_last
        puts $out [format "arrival %s %s %d %.4f %.4f %.4f %.4f %.4f %s %s" $corner $clock $count $early $late \
            [expr {$sum / $count}] $fall_first $fall_last $first $last]
    }
    puts $out "unclocked $corner $missing"

    # Clock gates by clock
    # A gate's latch closes at its own clock pin, a tree level ahead of its registers.
    set gates {}
    foreach pin $gate_clock_pins {
        set times [clock_times $pin $corner $pad_fall]
        if {![llength $times]} {
            error "stagger: no scan clock at [get_full_name $pin]"
        }
        lassign $times clock rise_early rise_late
        set name [get_full_name $pin]
        if {![dict exists $gates $clock]} {
            dict set gates $clock [list 0 $rise_early $rise_late $name]
        }
        lassign [dict get $gates $clock] count early late first
        if {$rise_early < $early} { lassign [list $rise_early $name] early first }
        dict set gates $clock [list [incr count] $early [expr {max($late, $rise_late)}] $first]
    }
    dict for {clock figures} $gates {
        lassign $figures count early late first
        puts $out [format "gate %s %s %d %.4f %.4f %s" $corner $clock $count $early $late $first]
    }

    # Lane clock pins
    foreach lane $lanes {
        set times [clock_times [get_pins [get_full_name $lane]/clk] $corner $pad_fall]
        if {[llength $times]} {
            puts $out [format "pin %s %s %s %.4f %.4f %.4f %.4f" $corner [get_full_name $lane] {*}$times]
        }
    }
}

# Slot of each group
# The delay line and the slot gate ahead of each stagger mux's shift input, through any buffers
# that the clock tree put between them.
proc slot_gate {block mux} {
    set net [[[$block findInst $mux] findITerm A1] getNet]
    set cells 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return [list [$inst getName] $cells]
        }
        if {[string match sg13g2_dlygate* $master]} {
            incr cells
        } elseif {![string match sg13g2_buf* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

if {$mode eq "shift" && [llength $lanes]} {
    foreach group {top lane0 lane1 lane2 lane3} {
        set mux u_test_ctrl/u_stagger_$group/u_cell
        if {[$block findInst $mux] eq "NULL"} {
            error "stagger: no stagger mux $mux"
        }
        set gate [slot_gate $block $mux]
        if {![llength $gate]} {
            error "stagger: no slot gate ahead of $mux"
        }
        puts $out "slot scan_clk_$group [join $gate]"
    }
}

# Scan ports
# Every scan port is timed from or to the pad edge. At the top, the lanes' chains are measured
# only up to the lane pins, and the lane's own run adds the part inside.
if {$mode eq "shift"} {
    set_input_delay 0 -clock $clock_port [get_ports scan_in*]
    set_output_delay 0 -clock $clock_port [get_ports scan_out*]
    puts $out "pads [llength [get_ports scan_in*]] [llength [get_ports scan_out*]]"

    set lane_pads {}
    foreach lane $lanes {
        set name [get_full_name $lane]
        set_input_delay 0 -clock $clock_port [get_pins $name/scan_out*]
        foreach pin [get_pins $name/scan_in*] {
            set pad [get_full_name [get_fanin -to $pin -startpoints_only]]
            dict set lane_pads $pad 1
            foreach corner $corners {
                puts $out "to_lane $corner $name $pad [get_full_name $pin] [join [data_times $pin $corner $clock_port]]"
            }
        }
        foreach pin [get_pins $name/scan_out*] {
            # The antenna diode beside the top's port buffer ends a path too.
            set ends [lmap end [get_fanout -from $pin -endpoints_only] { get_full_name $end }]
            set pad [lsearch -inline -glob $ends scan_out*]
            dict set lane_pads $pad 1
            foreach corner $corners {
                puts $out "from_lane $corner $name [get_full_name $pin] $pad [join [data_times [get_ports $pad] $corner $clock_port]]"
            }
        }
    }

    # Own chains
    foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
        set name [get_full_name $port]
        if {[dict exists $lane_pads $name]} continue
        set kind [expr {[string match scan_in* $name] ? "input" : "output"}]
        set way [expr {$kind eq "input" ? "-from" : "-to"}]
        foreach corner $corners {
            set setup [path_figures max $corner $way $port]
            set hold [path_figures min $corner $way $port]
            puts $out "$kind $corner $name [join $setup] [join [lrange $hold 1 end]]"
        }
    }
}

# Scan enable arrivals
# The mode holds scan_en by case analysis, which blocks every path from it. Here, after all clock
# figures above are taken, that case analysis alone is lifted and scan_en is launched at the pad
# clock's rising edge with no input delay, so a change times as data from the port to the SCE
# pins, with the derates of the test constraints. The other constants of the mode stay, and so does
# the top port's budget on scan_clk_top, which the arrivals below do not read.
if {$mode eq "capture"} {
    set_input_delay 0 -clock $clock_port [get_ports scan_en]
    unset_case_analysis [get_ports scan_en]
    puts $out "enable_tied $tied"
    foreach corner $corners {
        set launch [data_times [get_ports scan_en] $corner $clock_port]
        if {[llength $launch] != 2 || [lindex $launch 0] != 0 || [lindex $launch 1] != 0} {
            error "stagger: scan_en is not launched at the pad edge at the $corner corner"
        }

        set kinds {}
        set unreached 0
        foreach {kind pin} $enable_pins {
            set times [data_times $pin $corner $clock_port]
            set name [get_full_name $pin]
            if {![llength $times]} {
                if {!$unreached} { puts "stagger: scan_en does not reach $name" }
                incr unreached
                continue
            }
            lassign $times early late
            if {![dict exists $kinds $kind]} {
                dict set kinds $kind [list 0 $early $name $late $name]
            }
            lassign [dict get $kinds $kind] count first first_name last last_name
            if {$early < $first} { lassign [list $early $name] first first_name }
            if {$late > $last} { lassign [list $late $name] last last_name }
            dict set kinds $kind [list [incr count] $first $first_name $last $last_name]
        }
        dict for {kind figures} $kinds {
            lassign $figures count first first_name last last_name
            puts $out [format "enable %s %s %d %.4f %.4f %s %s" $corner $kind $count $first $last $first_name $last_name]
        }
        puts $out "enable_unreached $corner $unreached"

        # Lane enable pins
        foreach lane $lanes {
            set times [data_times [get_pins [get_full_name $lane]/scan_en] $corner $clock_port]
            if {[llength $times]} {
                puts $out [format "enable_pin %s %s %.4f %.4f" $corner [get_full_name $lane] {*}$times]
            }
        }
    }
}

puts $out "end"
close $out
