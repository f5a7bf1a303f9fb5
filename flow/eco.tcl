# Functional ECO on the routed top: the changed registers' cones from the patched synthesis
#
# Start cells keep their places. New cells are placed next to what they connect to and legalized
# with every start cell locked, and only the nets whose pins changed are routed again.

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $::env(START_DB)
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source flow/extraction.tcl
file mkdir $results/reports

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Edit helpers
# Each returns or takes net names. Every net whose pins change is kept, so that its wires can be
# taken up and routed again.
set ::eco_touched {}
set ::eco_new {}
set ::eco_count 0

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} { error "eco: no net $name" }
    return $name
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists already" }
    eco_touch $net
    return $name
}

proc eco_add_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists already" }
    lappend ::eco_new $inst
    return $inst
}

proc eco_connect {name pin net_name} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [[ord::get_db_block] findNet $net_name]
    $iterm connect $net
    eco_touch $net
}

proc eco_register_q {name} {
    set net [[[eco_inst $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco: $name drives no net" }
    return [$net getName]
}

proc eco_constant {value} {
    set name u_core/u_regs/eco_tie_[incr ::eco_count]
    set inst [eco_add_cell $name [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set net [eco_new_net ${name}_net]
    eco_connect $name [expr {$value ? "L_HI" : "L_LO"}] $net
    return $net
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_nearest_leaf {leaves origin room} {
    set best ""
    set best_distance 1e12
    foreach pair $leaves {
        lassign $pair cell leaf
        if {[llength [$leaf getITerms]] - 1 >= $room} continue
        set distance [eco_distance $origin [eco_center $cell]]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# A tree's leaf with room
# A pin of a new or moved register joins the nearest net that the same parent drives through a
# cell like the sibling's driver, with fewer loads than the kit's fanout limit. Where every such
# net is full, a copy of that driver is added on the parent.
proc eco_attach {name pin sibling_name} {
    set sibling [eco_inst $sibling_name]
    set net [[$sibling findITerm $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inst [eco_inst $name]
    set origin [expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? [eco_center $sibling] : [eco_center $inst]}]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        if {[llength [$net getITerms]] >= 9} { error "eco: $sibling_name $pin has no buffer and no room" }
        eco_connect $name $pin [$net getName]
        return
    }
    set parent [[$driver findITerm A] getNet]
    set leaves {}
    set room 8
    foreach load [$parent getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] getName] ne [[$driver getMaster] getName]} continue
        set leaf [[$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$leaf ne "NULL"} { lappend leaves [list $cell $leaf] }
    }
    # A clock leaf takes no more sinks than the fullest leaf of its parent in the start, which keeps
    # its slew near the tree's own. Eight sinks on a leaf of sg13g2_buf_2 read 191 ps at the typical
    # corner, and five 159 ps, against sign-off's limit of 150 ps.
    if {[$net getSigType] eq "CLOCK" || $pin eq "CLK"} {
        if {![info exists ::eco_leaf_room([$parent getName])]} {
            set ::eco_leaf_room([$parent getName]) [expr {[tcl::mathfunc::max 1 {*}[lmap pair $leaves {
                expr {[llength [[lindex $pair 1] getITerms]] - 1} }]]}]
        }
        set room $::eco_leaf_room([$parent getName])
    }
    set best [eco_nearest_leaf $leaves $origin $room]
    set fanout [llength [lsearch -all -inline -not [lmap iterm [$parent getITerms] { $iterm isInputSignal }] 0]]
    if {$best eq "" && $fanout < 8} {
        set copy [eco_add_cell u_core/u_regs/eco_tree_[incr ::eco_count] [[$driver getMaster] getName]]
        $copy setLocation {*}$origin
        $copy setPlacementStatus PLACED
        set output [expr {[string match sg13g2_inv_* [[$driver getMaster] getName]] ? "Y" : "X"}]
        eco_connect [$copy getName] A [$parent getName]
        set best [[ord::get_db_block] findNet [eco_new_net [$copy getName]_net]]
        eco_connect [$copy getName] $output [$best getName]
    }
    if {$best eq ""} {
        # The parent is full too, so the nearest leaf takes one sink over the fullest.
        set best [eco_nearest_leaf $leaves $origin [expr {$room + 1}]]
    }
    if {$best eq ""} { error "eco: no leaf of [$parent getName] has room for $name $pin" }
    eco_connect $name $pin [$best getName]
}

proc eco_add_register {name master sibling_name} {
    eco_add_cell $name $master
    set q [eco_new_net [string map {$_DFF_PN0_ "" $_DFFE_PN0P_ ""} $name]]
    eco_connect $name Q $q
    foreach pin {CLK RESET_B SCE} {
        eco_attach $name $pin $sibling_name
    }
}

# Registers that the patched synthesis clocks without a gate
# Their new cones hold their values themselves. A gate whose every register is among them stays,
# with its enable tied high, so that its tree and sinks stay as they are. The changed registers of
# a gate that also clocks registers that keep their cones move to the ungated clock's leaves: that
# gate's other registers rely on it for their hold, as an attempt to widen its enable showed
# (load_lead lost its value in the equivalence check).
proc eco_tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            lappend sinks {*}[eco_tree_sinks [$output getNet]]
        } else {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

proc eco_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} { return $driver }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc eco_ungated_clocks {sibling_name args} {
    set gates {}
    foreach name $args {
        set gate [eco_clock_gate [eco_inst $name]]
        if {$gate eq ""} { error "eco: $name is behind no clock gate" }
        dict lappend gates [$gate getName] $name
    }
    foreach gate_name [dict keys $gates] {
        set gate [eco_inst $gate_name]
        set sinks [eco_tree_sinks [[$gate findITerm GCLK] getNet]]
        set moving [dict get $gates $gate_name]
        if {[llength $sinks] == [llength $moving]} {
            eco_connect $gate_name GATE [eco_constant 1]
            puts "eco: $gate_name stays, enabled, for its [llength $sinks] registers"
            continue
        }
        foreach name $moving {
            eco_attach $name CLK $sibling_name
        }
        puts "eco: [llength $moving] of the [llength $sinks] registers behind $gate_name move to the ungated clock"
    }
}

# Scan: the added registers follow the sibling in its chain.
proc eco_stitch {after_name args} {
    set q [[[eco_inst $after_name] findITerm Q] getNet]
    set next {}
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "eco: $after_name feeds [llength $next] scan inputs" }
    set previous [$q getName]
    foreach name $args {
        eco_connect $name SCD $previous
        set previous [eco_register_q $name]
    }
    set iterm [lindex $next 0]
    eco_connect [[$iterm getInst] getName] SCD $previous
    set file [open $::env(RESULTS)/eco_chain.txt w]
    puts $file "$after_name $args"
    close $file
}

# Complement: inverters at D and Q, and the scan path onto the flop's own output
proc eco_complement {name} {
    set inst [eco_inst $name]
    set q [[$inst findITerm Q] getNet]
    set d [[$inst findITerm D] getNet]
    set base u_core/u_regs/eco_complement_[incr ::eco_count]
    set raw [eco_new_net ${base}_q]
    set scan {}
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend scan [[$iterm getInst] getName] }
    }
    eco_connect $name Q $raw
    eco_add_cell ${base}_qinv sg13g2_inv_1
    eco_connect ${base}_qinv A $raw
    eco_connect ${base}_qinv Y [$q getName]
    foreach load $scan {
        eco_connect $load SCD $raw
    }
    eco_add_cell ${base}_dinv sg13g2_inv_1
    eco_connect ${base}_dinv A [$d getName]
    eco_connect ${base}_dinv Y [eco_new_net ${base}_d]
    eco_connect $name D ${base}_d
}

# Cells that drive nothing
proc dangling_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { incr used }
        }
        if {$outputs > 0 && $used == 0} { lappend found $inst }
    }
    return $found
}

# Edits
set dangling_before [lmap inst [dangling_cells] { $inst getName }]
remove_fillers
global_route -start_incremental -allow_congestion
source $::env(EDITS)

# Fanout
# A leaf of a new cone may already drive the kit's limit of 8. The new loads of such a net move
# behind a buffer of their own, so that no start cell's connection changes.
set split 0
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8} continue
    set moved {}
    foreach iterm $loads {
        if {[lsearch -exact $::eco_new [$iterm getInst]] >= 0} { lappend moved $iterm }
    }
    if {[llength $loads] - [llength $moved] + 1 > 8 || [llength $moved] > 8} {
        error "eco: $name drives [llength $loads] pins, [llength $moved] of them new, which one buffer cannot mend"
    }
    set buffer u_core/u_regs/eco_fanout_[incr ::eco_count]
    eco_add_cell $buffer sg13g2_buf_2
    eco_connect $buffer A $name
    set output [eco_new_net ${buffer}_net]
    eco_connect $buffer X $output
    foreach iterm $moved {
        eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $output
    }
    incr split
}
puts "eco: $split nets over the fanout limit split"

# Dead logic
# The old cones of the changed registers, and clock gates and tree cells left without sinks, are
# removed until nothing new drives nothing.
set removed {}
while {1} {
    set dead {}
    foreach inst [dangling_cells] {
        if {[$inst getName] ni $dangling_before} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
        lappend removed [$inst getName]
        if {[lsearch -exact $::eco_new $inst] >= 0} { error "eco: the new cell [$inst getName] drives nothing" }
        odb::dbInst_destroy $inst
    }
}
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $::eco_new] cells added, [llength $removed] removed, [dict size $::eco_touched] nets touched"
set file [open $results/reports/eco_cells.txt w]
foreach inst $::eco_new { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $file "removed $name" }
close $file

# Placement of the new cells
# Each goes to the middle of the placed cells that it connects to, in two passes so that cells
# that meet only new cells follow them, and legalization moves only new cells.
foreach pass {1 2} {
    foreach inst $::eco_new {
        if {$pass == 2 && [$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
                lassign [eco_center $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        # A new flop goes next to its clock leaf, as the tree builder would have placed it.
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            foreach other [[$clock getNet] getITerms] {
                if {![$other isOutputSignal]} continue
                lassign [eco_center [$other getInst]] x y
                set xs [concat $xs [lrepeat [expr {2 * [llength $xs]}] $x]]
                set ys [concat $ys [lrepeat [expr {2 * [llength $ys]}] $y]]
            }
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $::eco_new {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "eco: no place found for [$inst getName]" }
}
join_regions
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Routing of the touched nets
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_drt.rpt -top_routing_layer Metal5 -verbose 1
set file [open $results/reports/eco_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] { puts $file $name }
close $file

# Repair on the routed wires where timing fails
extract_corners 5_3_capture
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    routed_repair [corner_rules slow] $results/reports/eco_drt_repair.rpt
    extract_corners 5_3_capture
}
write_db $results/5_3_capture.odb
write_verilog $results/5_3_capture.v
write_def $results/5_3_capture.def

# Judgement of the routed ECO, as of the flow's routed layouts
set violations 0
foreach report [glob -nocomplain $results/reports/eco_drt*.rpt] {
    set file [open $report]
    incr violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set faults [wiring_faults]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set verdict [expr {$violations + $unrouted == 0 && $faults == 0 && $setup >= 0 && $hold >= 0 ? "pass" : "fail"}]
set file [open $results/reports/eco_judge.rpt w]
puts $file "cells added [llength $::eco_new]"
puts $file "cells removed [llength $removed]"
puts $file "nets rerouted [dict size $::eco_touched]"
puts $file "violations $violations"
puts $file "wiring faults $faults"
puts $file "unrouted nets $unrouted"
puts $file [format "setup %.3f ns" $setup]
puts $file [format "hold %.3f ns" $hold]
puts $file "judge: $verdict"
close $file
puts [format "eco: %d violations, %d wiring faults, %d unrouted, setup %.3f ns, hold %.3f ns, judged %s" \
    $violations $faults $unrouted $setup $hold $verdict]
