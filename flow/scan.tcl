# Scan flop swap and chain stitching by database edits

# Plain flops and their scan twins
set ::scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The driver of a clock pin's net, followed back through buffers, inverters, delay cells and clock
# gates. Returns the port, or the instance of the first other cell, that the clock comes from.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
            set pin [expr {[regexp {gcp} $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $pin] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# Swap every flop whose clock comes from a root that matches one of the patterns for its scan
# twin, and tie its enable to the scan_en port. Returns the number of flops swapped.
proc scan_swap {roots} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set skipped {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![llength [lmap pattern $roots { if {[string match $pattern $root]} { set pattern } else continue }]]} {
            lappend skipped "[$inst getName] ($root)"
            continue
        }
        # The twin has two more pins, which swapMaster refuses, so the flop is made anew
        # under its own name with its connections and group.
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        if {$group ne "NULL"} { $group addInst $inst }
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $skipped] left plain"
    foreach name $skipped { puts "scan: left plain $name" }
    return $swapped
}

# Test enables of the clock gates that synthesis inferred
# Each gate of a scan group takes the group's scan_en on SCE, so that every flop behind it shifts,
# while capture keeps the functional enable on GATE. The slot gates of the test controller are
# wrapper cells (u_cell) with their own test enable and stay as they are. Tie cells left without a
# load are removed. Returns the number of gates connected.
proc scan_gate_enables {roots} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set connected 0
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_cell [$inst getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![llength [lmap pattern $roots { if {[string match $pattern $root]} { set pattern } else continue }]]} continue
        set iterm [$inst findITerm SCE]
        set old [$iterm getNet]
        if {$old eq $enable} continue
        if {$old ne "NULL"} {
            $iterm disconnect
            dict set ties [$old getName] $old
        }
        $iterm connect $enable
        incr connected
    }
    set removed 0
    dict for {name net} $ties {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        odb::dbNet_destroy $net
    }
    puts "scan: $connected clock gates take scan_en on SCE, $removed tie cells removed"
    return $connected
}

# Scan port bits that the netlist leaves free, sorted by index: inputs that drive nothing and
# outputs that are driven by a tie cell or by nothing.
proc scan_free_bits {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set used 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![regexp {^sg13g2_tie} [$master getName]]} { set used 1 }
            }
        }
        if {!$used} { lappend found [list $index $bterm] }
    }
    return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# A chain must end on a flop of the clock that times the scan outputs, and never on a
# synchronizer stage, or its output becomes a crossing to the port. The nearest such flop to the
# chain's end is moved there.
proc scan_good_end {ordered} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $ordered $index]
        if {[regexp {_sync/} [$inst getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![llength [lmap pattern $::env(SCAN_END_ROOTS) { if {[string match $pattern $root]} { set pattern } else continue }]]} continue
        return [concat [lreplace $ordered $index $index] [list $inst]]
    }
    error "scan: no flop of [join $::env(SCAN_END_ROOTS)] outside a synchronizer to end a chain of [llength $ordered]"
}

# Sort flops into chains by location. The flops are cut into bands that run away from the die
# edge holding the scan ports (side), one band a chain, and each chain runs out along one half of
# its band and back along the other, so that both ends lie near the ports.
proc scan_order {flops chains side} {
    set depth [expr {$side in {west east} ? 1 : 2}]
    set width [expr {3 - $depth}]
    set away [expr {$side in {west south} ? "-increasing" : "-decreasing"}]
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set sorted [lsort -integer -index $width $points]

    set total [llength $sorted]
    set result {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set band [lrange $sorted $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $band] / 2}]
        set out [lsort -integer $away -index $depth [lrange $band 0 [expr {$half - 1}]]]
        set back [lreverse [lsort -integer $away -index $depth [lrange $band $half end]]]
        set ordered [lmap point [concat $out $back] { lindex $point 0 }]

        lappend result [scan_good_end $ordered]
    }
    return $result
}

# The die edge nearest to the middle of some ports
proc scan_side {bterms} {
    set die [[ord::get_db_block] getDieArea]
    set xs [lmap bterm $bterms { expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2} }]
    set ys [lmap bterm $bterms { expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2} }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    return $nearest
}

# Ports sorted along the edge that holds them
proc scan_sort_ports {bterms side} {
    set points [lmap bterm $bterms {
        set box [$bterm getBBox]
        list $bterm [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    }]
    return [lmap point [lsort -integer -index 1 $points] { lindex $point 0 }]
}

# The net on a flop's Q pin, made if the flop has none
proc scan_q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Chains by placement group
# Flops of different groups (the top's west region and east strip) never share a chain, because a
# hop between them crosses the lane column. Each group gets chains in proportion to its flops, and
# the groups come in their order along the edge that holds the ports.
proc scan_order_by_group {flops chains side} {
    set members {}
    foreach inst $flops {
        set group [$inst getGroup]
        dict lappend members [expr {$group eq "NULL" ? "" : [$group getName]}] $inst
    }
    set index [expr {$side in {west east} ? 1 : 0}]
    set groups {}
    dict for {name insts} $members {
        set sum 0.0
        foreach inst $insts { set sum [expr {$sum + [lindex [$inst getLocation] $index]}] }
        lappend groups [list $name [expr {$sum / [llength $insts]}] [llength $insts]]
    }
    set groups [lsort -real -index 1 $groups]

    # Each spare chain goes to the group with the longest chains, at least one chain a group
    set total [llength $flops]
    set shares {}
    set given 0
    foreach group $groups {
        set share [expr {max(1, int($chains * [lindex $group 2] / double($total)))}]
        lappend shares $share
        incr given $share
    }
    while {$given < $chains} {
        set best 0
        set best_length 0.0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set length [expr {[lindex $groups $i 2] / double([lindex $shares $i])}]
            if {$length > $best_length} { set best $i; set best_length $length }
        }
        lset shares $best [expr {[lindex $shares $best] + 1}]
        incr given
    }

    set result {}
    foreach group $groups share $shares {
        lappend result {*}[scan_order [dict get $members [lindex $group 0]] $share $side]
    }
    return $result
}

# Stitch the scan flops into as many chains as the netlist has free scan ports and write the
# chain list. Spare flops stay off the chains. Chains over the length limit are stitched all the same and reported, and the
# floorplan check fails on them.
proc scan_stitch {list_file max_length} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[$inst findITerm SCD] ne "NULL" && [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set inputs [scan_free_bits scan_in]
    set outputs [scan_free_bits scan_out]
    set chains [llength $inputs]
    if {$chains == 0 || $chains != [llength $outputs]} {
        error "scan: $chains free scan inputs against [llength $outputs] free scan outputs"
    }
    set longest [expr {([llength $flops] + $chains - 1) / $chains}]
    if {$longest > $max_length} {
        puts "scan: WARNING [llength $flops] flops in $chains chains make chains of $longest, over $max_length: raise the chain count to [expr {([llength $flops] + $max_length - 1) / $max_length}] at least"
    }

    # Chains and ports are paired in their order along the edge.
    set side [scan_side $inputs]
    set inputs [scan_sort_ports $inputs $side]
    set outputs [scan_sort_ports $outputs $side]
    set file [open $list_file w]
    set chain 0
    set lengths {}
    foreach ordered [scan_order_by_group $flops $chains $side] {
        set head [lindex $inputs $chain]
        set tail [lindex $outputs $chain]
        set previous [$head getNet]
        foreach inst $ordered {
            [$inst findITerm SCD] connect $previous
            set previous [scan_q_net $inst]
        }

        # The chain's last Q takes over the output port from its tie cell
        set old [$tail getNet]
        if {$old ne "NULL"} {
            $tail disconnect
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $tail connect $previous

        puts $file "chain $chain [$head getName] [$tail getName] [llength $ordered]"
        lappend lengths [llength $ordered]
        foreach inst $ordered { puts $file "  [$inst getName]" }
        incr chain
    }
    close $file
    puts "scan: [llength $flops] flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
