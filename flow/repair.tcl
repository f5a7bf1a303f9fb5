# Timing repair helpers shared by placement, clock tree and global route

# Router hooks
# The router's own trials, skew bound, repair on routed wires and wiring check come from the hook
# file that ROUTER_HOOKS names. Without one, a trial is always kept, the tree has no skew bound,
# routed timing is left as it is, and the wiring counts as unchecked, which fails the routed
# layout's judgement.
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
} else {
    proc trial_begin {} {}
    proc trial_end {keep} {}
    proc tree_skew_options {skew} { return {} }
    proc wiring_faults {} { return -1 }
    proc routed_repair {rules drc_report {options {}}} {}
    proc signoff_aim {} {}
    proc signoff_aim_off {} {}
}

# Rebuffer chains
# Setup repair can string long chains of rebuffer cells along a side path and then give up on
# it. Where setup still fails, chains of eight buffers or more in series are removed in a trial
# and the paths repaired again, and the trial is kept only if the worst slack improves. The
# names are always listed, because remove_buffers with no names strips every buffer.
proc rebuffer_is_buffer {inst} {
    expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc rebuffer_next {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return "" }
    set next {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [rebuffer_is_buffer [$load getInst]]} { lappend next [$load getInst] }
    }
    return [expr {[llength $next] == 1 ? [lindex $next 0] : ""}]
}

proc rebuffer_chains {length} {
    set names {}
    set tails {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![rebuffer_is_buffer $inst]} continue
        set next [rebuffer_next $inst]
        if {$next ne ""} { dict set tails [$next getName] 1 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![rebuffer_is_buffer $inst] || [dict exists $tails [$inst getName]]} continue
        set chain [list $inst]
        while {[set next [rebuffer_next [lindex $chain end]]] ne "" && [llength $chain] < 1000} {
            lappend chain $next
        }
        if {[llength $chain] >= $length} {
            lappend names {*}[lmap member $chain { $member getName }]
        }
    }
    return $names
}

proc repair_setup {} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    set before [sta::worst_slack_cmd max]
    if {$before >= 0} return
    set chained [rebuffer_chains 8]
    puts "repair: [llength $chained] rebuffer cells in chains of eight or more"
    if {![llength $chained]} return
    trial_begin
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    set better [expr {[sta::worst_slack_cmd max] > $before}]
    if {!$better} { puts "repair: removing the chains gained nothing, taken back" }
    trial_end $better
}

proc inst_module {inst} {
    # The unit of a cell: the first level of its path, or the first two inside the top's own
    # logic (u_core), whose units lie in different regions.
    set path [split [$inst getName] /]
    set depth [expr {[lindex $path 0] eq "u_core" ? 2 : 1}]
    expr {[llength $path] > $depth ? [join [lrange $path 0 [expr {$depth - 1}]] /] : ""}
}

# Region members
# Repair buffers join no group. Those placed inside a region join its group, so that
# legalization keeps them next to the logic they serve.
proc join_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "repair: $joined cells joined [$region getName]"
    }

    # Logic that repair wrote anew between two regions stands outside both, and legalization
    # would leave it in a channel. It joins the group of its module's other cells.
    set module_groups {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group ne "NULL" && [inst_module $inst] ne ""} { dict set module_groups [inst_module $inst] $group }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set module [inst_module $inst]
        if {![dict exists $module_groups $module]} continue
        [dict get $module_groups $module] addInst $inst
        incr moved
    }
    if {[dict size $module_groups]} { puts "repair: $moved cells outside the regions joined their module's group" }
}

# Port buffers
# Sign-off wants a buffer or inverter, and nothing else, on the net of each port that switches.
# A clock port may instead meet a single cell.
proc port_buffer_master {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc clock_ports {} {
    set block [ord::get_db_block]
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {[$block findBTerm $name] ne "NULL"} { lappend names $name }
        }
    }
    return $names
}

proc bare_ports {} {
    set clocks [clock_ports]
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set cells 0
        set buffers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            # Antenna diodes have no arcs, and a tied output never switches.
            if {[string match sg13g2_antenna* [$master getName]]} continue
            if {[string match sg13g2_tie* [$master getName]]} { set cells 0; break }
            incr cells
            if {[port_buffer_master $master]} { incr buffers }
        }
        if {$cells == 0 || $buffers == $cells} continue
        if {[$bterm getName] in $clocks && ($cells == 1 || $buffers > 0)} continue
        lappend bare $bterm
    }
    return $bare
}

proc bterm_center {bterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A port buffer that is alone on its port's net is moved onto the pin, pulled into the core, and
# legalization then puts it in the nearest free site.
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} continue
        lassign [bterm_center $bterm] x y
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![port_buffer_master $master] || [$inst isFixed]} continue
            set x_dbu [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
            set y_dbu [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
            $inst setLocation $x_dbu $y_dbu
            incr moved
        }
    }
    puts "ports: $moved port buffers moved onto their pins"
}

# Clock ports are left out, because the tree builder puts their buffer in later.
proc report_bare_ports {stage} {
    set clocks [clock_ports]
    set names [lmap bterm [bare_ports] {
        if {[$bterm getName] in $clocks} continue
        $bterm getName
    }]
    puts "ports: [llength $names] ports other than clocks meet logic with no buffer at $stage"
    if {[llength $names]} {
        puts "ports: [lrange $names 0 9]"
    }
}

# Long wires
# Sign-off takes the wires at their largest capacitance and with their neighbours switching, and
# read a chain of buf_1 repeaters on 100 fF wires across the die 0.75 ns slower than the flow. The
# small buffers that drive nets longer than LONG_WIRE_UM are sized up to LONG_WIRE_BUFFER.
proc upsize_long_wire_drivers {} {
    if {![info exists ::env(LONG_WIRE_UM)]} return
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stronger [[ord::get_db] findMaster $::env(LONG_WIRE_BUFFER)]
    set sized 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$length > $::env(LONG_WIRE_UM)} {
            $inst swapMaster $stronger
            incr sized
        }
    }
    puts "repair: $sized buffers on nets over $::env(LONG_WIRE_UM) um sized up to $::env(LONG_WIRE_BUFFER)"
}

# Buffers at block pins
# Each block input that matches a pattern gets a buffer of its own next to the pin, kept through
# the repairs, so that the long wire to it is driven from the other end and the hold delay that
# capture needs goes after that buffer, on the short net into the pin.
proc buffer_block_pins {patterns cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![llength [lmap pattern $patterns { if {[string match $pattern $pin]} { set pattern } else continue }]]} continue
            set box [$iterm getBBox]
            set x [expr {double([$box xMin]) / $dbu - 4.0}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
                -buffer_name pin_buffer -net_name pin_net]
            $buffer setDoNotTouch 1
            incr added
        }
    }
    puts "ports: $added block pins got a buffer of their own"
}

