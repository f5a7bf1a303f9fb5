# Clock tree with the SRAM clocks early, then setup and hold repair on the tree

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/3_place.odb
source flow/libraries.tcl
source flow/load.tcl
source flow/repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree would balance them with the registers. They are hung on an earlier point of the
# tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        dict lappend sram_pins $inst [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Root buffer
# Its delay adds to every register's clock, and the SRAM clocks hung on early points of the tree
# below gain it as lead. In run 36 no point of the lane's tree came 0.75 ns ahead of the registers
# for the SRAMs farthest from the clock pin.
if {[info exists ::env(CLOCK_ROOT_BUFFER)]} {
    set clock_port [$block findBTerm [get_name [get_ports [get_property [lindex [all_clocks] 0] sources]]]]
    set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set root_x [expr {double(max([$pin_box xMin], [$core_box xMin])) / $dbu}]
    set root_y [expr {double(min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - 4000)) / $dbu}]
    insert_buffer -net [get_nets [[$clock_port getNet] getName]] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
        -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root
    detailed_placement
}

# Tree
# The fanout limit of 8 in the cell library binds the leaves too. The skew bound keeps the port
# registers near their clock's mean arrival.
clock_tree_synthesis -sink_clustering_size 8 {*}[tree_skew_options $::env(CTS_MAX_SKEW)]

# Trees behind the clock gates
# The tree builder may leave a gate of ten registers or fewer driving them straight, which
# sign-off fails as a clock without a tree. Such a gate gets one buffer beside it. The slot gates
# of the test controller (u_cell) drive the delay lines and are left alone.
set bare_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_cell [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    set location [lmap value [pin_center [$inst findITerm GCLK]] { expr {$value / double([$block getDbUnitsPerMicron])} }]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(GATE_TREE_BUFFER) -location $location \
        -buffer_name gate_tree -net_name gate_tree
    incr bare_gates
}
puts "cts: $bare_gates clock gates without a tree took a buffer"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock arrival of a pin at the slow corner, midway between early and late
proc rising_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# SRAM clocks, early
# Each SRAM gets a buffer beside its clock pins, fed from the point of the tree that brings it
# nearest to the target, SRAM_CLOCK_EARLY ahead of the registers' mean. The early clock
# covers the SRAM inputs' hold and adds the same margin to the DOUT capture flops.
if {[dict size $sram_pins]} {
    set clock [get_name [lindex [all_clocks] 0]]
    set ::clock_tree_built 1
    set mean [mean_clock_arrival $clock slow]
    set target [expr {$mean - $::env(SRAM_CLOCK_EARLY)}]
    set dbu [$block getDbUnitsPerMicron]

    # Points of the tree with a rising clock
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        set arrival [rising_arrival [$inst getName]/[[$input getMTerm] getName]]
        if {$arrival ne ""} { lappend taps [list [$input getNet] $arrival {*}[pin_center $input]] }
    }

    # The net ahead of the root buffer is always tried, because the estimate ranks it far down for
    # an SRAM far from the clock pin, where it can still be the earliest point. The SRAMs farthest
    # from the pin choose first, since every branch slows that net for the others.
    set port_net [[$block findBTerm $clock] getNet]

    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set index 0
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set order {}
    dict for {sram pins} $sram_pins {
        lassign [pin_center [lindex $pins 0 0]] x y
        lappend order [list $sram [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set sram [lindex $entry 0]
        set pins [dict get $sram_pins $sram]
        lassign [pin_center [lindex $pins 0 0]] x y

        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        $buffer setLocation $x [expr {[$sram getOrient] eq "MX" ? $y : $y - [$master getHeight]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach pin $pins { [lindex $pin 0] connect $net }

        # Tap at or just above the target
        # The estimate ranks the points, and the best are tried and measured against the
        # registers' mean, which the new branch moves too. Behind clock gates the estimate misses
        # by up to 0.3 ns, and with five tries one SRAM of the 32-bit lane came out only 0.46 ns
        # early. A tap under the target costs the DOUT capture paths its shortfall, which in run 35
        # missed by 0.06 ns at 0.64 ns early, while a few tenths more lead only shorten the paths
        # into the SRAM, which have time to spare. So the tap that comes nearest above the target
        # is taken, and the earliest one where none reaches it.
        set ranked {}
        foreach tap $taps {
            lassign $tap tap_net arrival tap_x tap_y
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            set expected [expr {$arrival + $::env(SRAM_CLOCK_BUFFER_DELAY) + $distance * $::env(SRAM_CLOCK_WIRE_DELAY)}]
            lappend ranked [list $tap_net [expr {abs($expected - $target)}]]
        }
        set best ""
        set tried {}
        foreach candidate [linsert [lsort -real -index 1 $ranked] 0 [list $port_net 0.0]] {
            set tap_net [lindex $candidate 0]
            if {$tap_net in $tried} continue
            if {[llength [lappend tried $tap_net]] > $::env(SRAM_CLOCK_TRIES)} break
            if {[[$buffer findITerm A] getNet] ne "NULL"} { [$buffer findITerm A] disconnect }
            [$buffer findITerm A] connect $tap_net
            estimate_parasitics -placement
            set early [expr {[mean_clock_arrival $clock slow] - [rising_arrival [$sram getName]/A_CLK]}]
            set reached [expr {$early >= $::env(SRAM_CLOCK_EARLY)}]
            if {$best eq ""} {
                set better 1
            } elseif {$reached} {
                set better [expr {![lindex $best 2] || $early < [lindex $best 1]}]
            } else {
                set better [expr {![lindex $best 2] && $early > [lindex $best 1]}]
            }
            if {$better} {
                set best [list $tap_net $early $reached]
            }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $best 0]
        set_dont_touch [get_cells sram_clock_buffer_$index]
        incr index
    }

    # The new buffers take their supply pins from the grid's connection rules.
    global_connect
    detailed_placement
    estimate_parasitics -placement

    set mean [mean_clock_arrival $clock slow]
    foreach sram [dict keys $sram_pins] {
        set arrival [rising_arrival [$sram getName]/A_CLK]
        puts [format "cts: %s clock at %.3f ns, %.3f ns ahead of the registers' mean of %.3f ns" \
            [$sram getName] $arrival [expr {$mean - $arrival}] $mean]
    }
}

# Port budgets on the tree
# The port delays count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
signoff_aim
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers against their clock's mean
# Sign-off wants each within 300 ps of the mean (500 ps with blocks).
set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [::clock_arrival::sinks $name]
    if {![dict exists $sinks slow]} continue
    set sinks [dict get $sinks slow]
    set mean [::clock_arrival::mean $sinks]
    set worst 0.0
    dict for {pin arrival} $sinks {
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            set worst [expr {max($worst, abs($arrival - $mean))}]
        }
    }
    puts [format "cts: %s mean arrival %.3f ns, port registers at most %.3f ns from it" $name $mean $worst]
}

# Repair on the tree
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Capture alignment, at the top
# It leaves the session in capture, so it comes after every repair.
if {[file exists flow/$::env(LEVEL)/capture_clock.tcl]} {
    source flow/$::env(LEVEL)/capture_clock.tcl
}

detailed_placement
check_placement -verbose

write_db $results/4_cts.odb
write_verilog $results/4_cts.v

# Parasitics for flat timing
# The estimate is the same at both corners, so the slow corner's file is kept under the stage's name.
estimate_parasitics -placement -spef_file $results/4_cts.spef
file rename -force $results/4_cts_slow.spef $results/4_cts.spef
file delete $results/4_cts_fast.spef
