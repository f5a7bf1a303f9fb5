# Nets across the lane column, shared out among the three channels

# Each net between the west region and the east strip gets a buffer at both mouths of one
# channel, so that the router takes it straight along that channel. Left to global placement,
# the store descriptor's wires all crossed between lane 2 and lane 3 in one build, where 276
# nets met about 164 tracks. The nets are sorted by the height of their ends and cut into three
# equal shares from the south, which keeps each net near its own line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes [list $inst [lindex [$inst getLocation] 1]] }
}
set lanes [lmap entry [lsort -integer -index 1 $lanes] { lindex $entry 0 }]
set column_west [expr {[[[lindex $lanes 0] getBBox] xMin] / double($dbu) - $::env(LANE_HALO)}]
set column_east [expr {[[[lindex $lanes 0] getBBox] xMax] / double($dbu) + $::env(LANE_HALO)}]
set channels {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
    set below [[[lindex $lanes [expr {$index - 1}]] getBBox] yMax]
    set above [[[lindex $lanes $index] getBBox] yMin]
    lappend channels [expr {($below + $above) / 2.0 / $dbu}]
}

proc pin_place {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        lassign [[$object getInst] getLocation] x y
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Crossing nets
# Clock nets are left to the tree builder, and nets into the lanes alone never cross.
set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set west {}
    set east {}
    set port 0
    foreach bterm [$net getBTerms] {
        lassign [pin_place $bterm] x y
        set side [expr {$x < $column_west ? "west" : ($x > $column_east ? "east" : "")}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $side $y]
        } elseif {$side ne ""} {
            set port 1
        }
    }
    set clock 0
    foreach iterm [$net getITerms] {
        lassign [pin_place $iterm] x y
        set side [expr {$x < $column_west ? "west" : ($x > $column_east ? "east" : "")}]
        if {[$iterm isOutputSignal]} {
            set driver [list $side $y]
        } elseif {$side ne ""} {
            if {[sta::is_clock [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]]} {
                set clock 1
            }
            lappend $side [list $iterm $y]
        }
    }
    # Output ports stay on the nets that they are on, so that the pins keep their port buffers.
    if {$clock || $port || [llength $driver] != 2} continue
    lassign $driver near driver_y
    if {$near eq "west" && [llength $east]} {
        set far $east
        set far_side east
    } elseif {$near eq "east" && [llength $west]} {
        set far $west
        set far_side west
    } else continue
    set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / double([llength $far])}]
    lappend crossings [list [expr {($driver_y + $far_y) / 2}] $net $near $far_side [lmap sink $far { lindex $sink 0 }]]
}

# Mouth buffers
set crossings [lsort -real -index 0 $crossings]
set share [expr {int(ceil([llength $crossings] / double([llength $channels])))}]
set counts [lrepeat [llength $channels] 0]
set mouth_west [expr {$column_west - 1.0}]
set mouth_east [expr {$column_east + 1.0}]
set position 0
foreach crossing $crossings {
    lassign $crossing height net near far_side sinks
    set channel [expr {$position / $share}]
    incr position
    lset counts $channel [expr {[lindex $counts $channel] + 1}]
    set y [lindex $channels $channel]
    set far_x [expr {$far_side eq "east" ? $mouth_east : $mouth_west}]
    set near_x [expr {$far_side eq "east" ? $mouth_west : $mouth_east}]
    set pins [lmap sink $sinks { get_pins [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName] }]
    set far_buffer [insert_buffer -buffer_cell $::env(LONG_WIRE_BUFFER) -load_pins $pins -location [list $far_x $y] \
        -buffer_name channel_far -net_name channel_far]
    insert_buffer -buffer_cell $::env(LONG_WIRE_BUFFER) -load_pins [get_pins [get_full_name $far_buffer]/A] \
        -location [list $near_x $y] -buffer_name channel_near -net_name channel_cross
}
puts "channels: [llength $crossings] nets across the lane column, [join $counts {, }] through the channels from the south"
