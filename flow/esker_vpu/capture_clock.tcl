# Capture alignment of the five scan groups, sourced by the clock tree script

# The tree is built in func, where the group muxes pass core_clk. In capture every group takes
# scan_clk through the clk0 input of its stagger mux, and the groups' trees behind the muxes
# have differed by up to 1.4 ns at the slow corner. Delay cells ahead of each clk0 input, which
# only capture selects, bring the early groups' mean arrivals up to the others.
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
delete_clock -all
foreach sdc $::env(CAPTURE_SDC_FILES) {
    read_sdc $sdc
}
signoff_aim
set_propagated_clock [all_clocks]

# Scan clock trunk
# In func scan_clk is held low, so neither the tree builder nor the repairs see the net from its
# port buffer to the test controller, which can lie a millimetre away. Repeaters carry it there,
# and the last one drives the controller's clock pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set trunk [$iterm getNet] }
}
set xs {}
set ys {}
foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
}
set end_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
set end_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
lassign [lmap value [$port_buffer getLocation] { expr {$value / double($dbu)} }] start_x start_y
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set repeaters [expr {max(1, int(ceil($length / $::env(SCAN_TRUNK_SPACING))))}]
set next [insert_buffer -buffer_cell $::env(SCAN_TRUNK_BUFFER) -net [get_nets [$trunk getName]] \
    -location [list $end_x $end_y] -buffer_name scan_clock_trunk -net_name scan_clock_trunk]
set placed [list $next]
for {set index [expr {$repeaters - 1}]} {$index > 0} {incr index -1} {
    set share [expr {double($index) / $repeaters}]
    set location [list [expr {$start_x + ($end_x - $start_x) * $share}] [expr {$start_y + ($end_y - $start_y) * $share}]]
    set next [insert_buffer -buffer_cell $::env(SCAN_TRUNK_BUFFER) -load_pins [get_pins [get_full_name $next]/A] \
        -location $location -buffer_name scan_clock_trunk -net_name scan_clock_trunk]
    lappend placed $next
}
puts [format "capture: scan_clk trunk of %.0f um with %d repeaters" $length $repeaters]
estimate_parasitics -placement

# Fabric tree against the core tree
# In test mode both of the top's trees hang on scan_clk_top, each behind its own clock mux. The
# fabric tree is far smaller and reached its registers about 0.7 ns ahead of the core tree, which
# shows as port skew and as hold misses on every path between the two. Delay cells ahead of the
# fabric mux's test input, which only the test modes select, bring its mean up to the core tree's.
proc tree_clock_pins {mux} {
    set block [ord::get_db_block]
    set pins {}
    set nets [list [[[$block findInst $mux] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set pins [string map {\\ {}} [$inst getName]]/CLK 1
            }
        }
    }
    return $pins
}

set fabric_mux u_test_ctrl/u_mux_top_fabric/u_cell
set fabric_pins [tree_clock_pins $fabric_mux]
set fabric_sum 0.0
set fabric_count 0
set core_sum 0.0
set core_count 0
dict for {pin arrival} [dict get [::clock_arrival::sinks scan_clk_top] slow] {
    if {[dict exists $fabric_pins [string map {\\ {}} [get_full_name $pin]]]} {
        set fabric_sum [expr {$fabric_sum + $arrival}]
        incr fabric_count
    } else {
        set core_sum [expr {$core_sum + $arrival}]
        incr core_count
    }
}
if {$fabric_count != [dict size $fabric_pins]} {
    error "capture: $fabric_count of the fabric tree's [dict size $fabric_pins] registers found among the clock's sinks"
}
set fabric_mean [expr {$fabric_sum / max(1, $fabric_count)}]
set core_mean [expr {$core_sum / max(1, $core_count)}]
puts [format "capture: fabric tree %.3f ns, core tree %.3f ns, %d and %d registers" \
    $fabric_mean $core_mean $fabric_count $core_count]
set fabric_output [rising_arrival $fabric_mux/X]
set location [lmap value [pin_center [[$block findInst $fabric_mux] findITerm A1]] { expr {$value / double($dbu)} }]
while {[llength $placed] < $::env(CAPTURE_MAX_CELLS)} {
    set kept 0
    foreach master [list $::env(CAPTURE_DELAY_CELL) $::env(CAPTURE_FINE_CELL)] {
        trial_begin
        set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $fabric_mux/A1] -location $location \
            -buffer_name fabric_test_delay -net_name fabric_test_clock]
        estimate_parasitics -placement
        set output [rising_arrival $fabric_mux/X]
        set trial [expr {$fabric_mean + $output - $fabric_output}]
        set kept [expr {abs($core_mean - $trial) < abs($core_mean - $fabric_mean)}]
        trial_end $kept
        if {$kept} {
            set fabric_mean $trial
            set fabric_output $output
            lappend placed $cell
            puts [format "capture: fabric tree takes a %s, %.3f ns from the core tree" $master [expr {$core_mean - $fabric_mean}]]
            break
        }
    }
    if {!$kept} break
}

# Clock latency inside a lane
# The lane's slow view gives it as max_clock_tree_path on clk, 1.453 ns against the routed lane's
# mean arrival of 1.419 ns in run 19.
set lane_lib [lsearch -inline $::env(LIB_FILES) *vpu_lane_slow.lib]
set file [open $lane_lib]
set text [read $file]
close $file
# A regular expression takes the greed of its first quantifier, so the number is closed by its
# delimiter. Without it the lazy match read 1.45266 ns as 1 ns, and the lanes were aligned 0.45 ns
# early in run 19.
if {![regexp {max_clock_tree_path.*?values\s*\(\s*"\s*([0-9.]+)[,"]} $text -> lane_latency]} {
    error "capture: no clock insertion in $lane_lib"
}

# Group means at the slow corner
set means {}
set outputs {}
foreach group {top lane0 lane1 lane2 lane3} {
    set stagger u_test_ctrl/u_stagger_$group/u_cell
    if {$group eq "top"} {
        dict set means $group [mean_clock_arrival scan_clk_top slow]
    } else {
        dict set means $group [expr {[rising_arrival u_$group/clk] + $lane_latency}]
    }
    dict set outputs $group [rising_arrival $stagger/X]
    puts [format "capture: %s mean arrival %.3f ns before alignment" $group [dict get $means $group]]
}

proc spread {means} {
    expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}
}

# Delay cells
# The earliest group takes a delay cell, or a buffer where a delay cell would overshoot, for as
# long as that narrows the spread of the means. Only the mux output is timed again, because the
# group's tree behind it does not change.
set cells {}
while {[llength $cells] < $::env(CAPTURE_MAX_CELLS)} {
    set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set stagger u_test_ctrl/u_stagger_$earliest/u_cell
    set location [lmap value [pin_center [[$block findInst $stagger] findITerm A0]] { expr {$value / double($dbu)} }]
    set kept 0
    foreach master [list $::env(CAPTURE_DELAY_CELL) $::env(CAPTURE_FINE_CELL)] {
        trial_begin
        set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $stagger/A0] -location $location \
            -buffer_name capture_delay_$earliest -net_name capture_clock_$earliest]
        estimate_parasitics -placement
        set output [rising_arrival $stagger/X]
        set trial [dict replace $means $earliest \
            [expr {[dict get $means $earliest] + $output - [dict get $outputs $earliest]}]]
        set kept [expr {[spread $trial] < [spread $means]}]
        trial_end $kept
        if {$kept} {
            set means $trial
            dict set outputs $earliest $output
            lappend cells $cell
            lappend placed $cell
            puts [format "capture: %s takes a %s, spread %.3f ns" $earliest $master [spread $means]]
            break
        }
    }
    if {!$kept} break
}
dict for {group mean} $means {
    puts [format "capture: %s mean arrival %.3f ns after alignment" $group $mean]
}
estimate_parasitics -placement

# Hold in capture
# The scan inputs reach the lanes' scan pins through their port buffers alone, and the lanes'
# views ask up to 0.6 ns more hold there than the repairs in func give them. These paths are
# timed against the group clocks only in the test modes, so they are repaired here, and the
# buffers are kept like the delay cells. Paths that start at registers are left to the repairs
# in func: in test mode they include the crossings between the fabric and core trees, whose
# padding would break their bound in func.
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
set_false_path -hold -from [all_registers -clock_pins]
repair_timing -hold -hold_margin $::env(CAPTURE_HOLD_MARGIN)
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend placed [$inst getName]
        incr added
    }
}
puts "capture: $added cells from the hold repair in capture"

# The later repairs time func only, where these cells carry a constant, so they are kept as placed.
foreach cell $placed {
    set_dont_touch $cell
}
global_connect
