# Placed layout and flow settings against the floorplan and scan targets of the specification

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
if {$level eq "esker_vpu"} {
    read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: PASS $name: $detail"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}

# Targets
set utilization_target [dict get {vpu_lane 0.62 esker_vpu 0.68} $level]
set max_channel 30.0
set max_chain 400
set max_imbalance 0.10
set top_signal_layer Metal5
set max_spare_share 0.02

# Settings
result utilization_setting [expr {abs($::env(CORE_UTILIZATION) - $utilization_target) < 1e-6}] \
    "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $utilization_target"
set layers [split $::env(SIGNAL_LAYERS) -]
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
result layer_setting [expr {[lsearch $order [lindex $layers end]] <= [lsearch $order $top_signal_layer]}] \
    "signals on $::env(SIGNAL_LAYERS), at most up to $top_signal_layer"
result chain_setting [expr {$::env(SCAN_MAX_LENGTH) <= $max_chain}] "SCAN_MAX_LENGTH $::env(SCAN_MAX_LENGTH), at most $max_chain"
if {$level eq "esker_vpu"} {
    result channel_setting [expr {$::env(LANE_CHANNEL) <= $max_channel}] "LANE_CHANNEL $::env(LANE_CHANNEL) um, at most $max_channel"
}

# Cells and macros
# Spare cells and their ties count as cells, and the utilization is also given without them.
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[string match spare_* [$inst getName]]} { lappend spares $inst }
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
proc area {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }
proc overlaps {box xmin ymin xmax ymax} {
    expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}
}

# Repeaters
# Hold repair adds delay cells from the clock tree on, and the router adds antenna diodes, so a
# routed layout has both in the channels and delay cells on scan paths.
proc repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName] }
proc antenna {inst} { expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} }

# A tie cell whose loads are all pins of the lanes, such as the lanes' identities, may stand next to
# those pins in a channel. The repair after placement put one there in release 1.2's routed top.
proc lane_tie {inst} {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            if {![[[$load getInst] getMaster] isBlock]} { return 0 }
        }
    }
    return 1
}

# Keep-outs: no cell on a macro
set covered 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set outline [$macro getBBox]
        if {[overlaps $box [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} { incr covered }
    }
}
result macro_keepout [expr {$covered == 0}] "$covered cells overlap a macro"

if {$level eq "vpu_lane"} {
    # Utilization over the core, SRAMs included
    # Scan twins are counted when the core is sized, while placement repair adds some buffers, so
    # up to 5 points over the target are accepted.
    set used [tcl::mathop::+ {*}[lmap inst [concat $cells $macros] { area [$inst getBBox] }]]
    set spare_used [tcl::mathop::+ 0.0 {*}[lmap inst $spares { area [$inst getBBox] }]]
    set utilization [expr {$used / [area $core]}]
    result utilization [expr {$utilization >= $utilization_target - 0.02 && $utilization <= $utilization_target + 0.05}] \
        [format "%.1f%% of the core with spares (%.1f%% without), target %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * ($used - $spare_used) / [area $core]}] [expr {100 * $utilization_target}]]

    # SRAM rows: R0 in the north row, MX in the south row
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set wrong {}
    foreach macro $macros {
        set box [$macro getBBox]
        set expected [expr {[$box yMin] > $middle ? "R0" : "MX"}]
        if {[$macro getOrient] ne $expected} { lappend wrong "[$macro getName] [$macro getOrient]" }
    }
    result orientation [expr {[llength $macros] == 4 && ![llength $wrong]}] \
        "[llength $macros] SRAMs, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"

    set sides {st_* east * west}
} else {
    # Regions: the west region and the east strip up to the lanes' edges
    set column_west [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] xMin }]]
    set column_east [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] xMax }]]
    set height [expr {([$core yMax] - [$core yMin]) / $dbu}]
    set west_area [expr {($column_west - [$core xMin]) / $dbu * $height}]
    set east_area [expr {([$core xMax] - $column_east) / $dbu * $height}]
    set west_used 0.0
    set east_used 0.0
    set west_spares 0.0
    set east_spares 0.0
    set column_logic {}
    foreach inst $cells {
        set box [$inst getBBox]
        set spare [string match spare_* [$inst getName]]
        if {[$box xMax] <= $column_west} {
            set west_used [expr {$west_used + [area $box]}]
            if {$spare} { set west_spares [expr {$west_spares + [area $box]}] }
        } elseif {[$box xMin] >= $column_east} {
            set east_used [expr {$east_used + [area $box]}]
            if {$spare} { set east_spares [expr {$east_spares + [area $box]}] }
        } elseif {![repeater $inst] && ![antenna $inst] && ![lane_tie $inst]} {
            lappend column_logic [$inst getName]
        }
    }

    # Utilization counts the west region and the east strip, never the channels, and each region
    # is judged on its own. Scan twins are counted when the regions are sized, while placement
    # repair adds some buffers, so up to 5 points over the target are accepted. The east strip may
    # stay below the target only where the store rotator's wires set its width.
    set west_utilization [expr {$west_used / $west_area}]
    set east_utilization [expr {$east_used / $east_area}]
    set east_width [expr {([$core xMax] - $column_east) / $dbu}]
    set wire_width [expr {$::env(EAST_STRIP_WIRES) * 0.48 / 2 / $::env(EAST_STRIP_TRACK_SHARE)}]
    set wire_bound [expr {$east_width - $wire_width < 0.48 + 2 * $::env(LANE_HALO)}]
    result west_utilization \
        [expr {$west_utilization >= $utilization_target - 0.02 && $west_utilization <= $utilization_target + 0.05}] \
        [format "%.1f%% of the west region with spares (%.1f%% without), target %.0f%%" [expr {100 * $west_utilization}] \
            [expr {100 * ($west_used - $west_spares) / $west_area}] [expr {100 * $utilization_target}]]
    result east_utilization \
        [expr {$east_utilization <= $utilization_target + 0.05 && ($east_utilization >= $utilization_target - 0.02 || $wire_bound)}] \
        [format "%.1f%% of the east strip with spares (%.1f%% without), target %.0f%%, strip %.2f um, rotator wires %.2f um" \
            [expr {100 * $east_utilization}] [expr {100 * ($east_used - $east_spares) / $east_area}] \
            [expr {100 * $utilization_target}] $east_width $wire_width]

    # Only repeaters in the channels between the lanes
    result channel_keepout [expr {![llength $column_logic]}] \
        "[llength $column_logic] cells other than repeaters, antenna diodes and the lanes' tie cells in the channels [lrange $column_logic 0 4]"

    # Lanes: R0, stacked from u_lane0 at the south, channels at most 30 um
    set wrong {}
    set gaps {}
    set previous ""
    foreach macro $macros {
        if {[$macro getOrient] ne "R0"} { lappend wrong "[$macro getName] [$macro getOrient]" }
        set box [$macro getBBox]
        if {$previous ne ""} {
            lappend gaps [expr {([$box yMin] - [$previous yMax]) / $dbu}]
            if {[$box xMin] != [$previous xMin]} { lappend wrong "[$macro getName] not above the lane before it" }
        }
        set previous $box
    }
    result orientation [expr {[llength $macros] == 4 && ![llength $wrong]}] \
        "[llength $macros] lanes, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"
    set widest [tcl::mathfunc::max 0 {*}$gaps]
    set narrowest [tcl::mathfunc::min 1e9 {*}$gaps]
    result channels [expr {[llength $gaps] == 3 && $widest <= $max_channel && $narrowest > 0}] \
        "channels of $gaps um, at most $max_channel"

    set sides {disp_* west ldq_* west ldr_* west core_clk west core_rst_n west st_* east * north}
}

# Pin sides
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} break
    }
    if {$edge ne $side} { lappend wrong "$name on $edge" }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[lsearch $order [[$shape getTechLayer] getName]] > [lsearch $order $top_signal_layer]} {
                lappend wrong "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
}
result pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge or layer [lrange $wrong 0 4]"

# The flop output or port that drives a net, through the repeaters that repair added
proc chain_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![repeater $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Scan chains
# Each chain is read from the list of its level. Balance counts the chains of every list given.
set lengths {}
set broken {}
set foreign {}
set chained_spares {}
foreach list $::env(CHAINS) {
    set file [open $list]
    set text [read $file]
    close $file
    set own [expr {$list eq [lindex $::env(CHAINS) 0]}]
    set chains {}
    foreach line [split $text \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index head tail length]} {
            lappend chains [list $head $tail]
            lappend lengths $length
            set flops($index) {}
            set current $index
        } elseif {[string trim $line] ne ""} {
            lappend flops($current) [string trim $line]
        }
    }
    if {!$own} { array unset flops; continue }

    # The chain of the level under check, traced through the database from port to port
    foreach index [array names flops] {
        lassign [lindex $chains $index] head tail
        set previous $head
        foreach name $flops($index) {
            if {[string match spare_* $name]} { lappend chained_spares $name }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend foreign $name
                break
            }
            if {[chain_source [[$inst findITerm SCD] getNet]] ne $previous} {
                lappend broken "chain $index at $name"
                break
            }
            set previous $name
        }
        set port [$block findBTerm $tail]
        if {$port eq "NULL" || [chain_source [$port getNet]] ne $previous} { lappend broken "chain $index at $tail" }
    }
    array unset flops
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min 1000000 {*}$lengths]
result chain_length [expr {[llength $lengths] && $longest <= $max_chain}] "[llength $lengths] chains of $shortest to $longest flops, at most $max_chain"
result chain_balance [expr {$longest > 0 && ($longest - $shortest) <= $max_imbalance * $longest}] \
    "chains of $shortest to $longest flops, within [expr {int(100 * $max_imbalance)}]%"
result chain_group [expr {![llength $foreign]}] "[llength $foreign] chained flops outside this level [lrange $foreign 0 4]"
result chain_order [expr {![llength $broken]}] "[llength $broken] chains not stitched as listed [lrange $broken 0 4]"

# Spare cells
# The settings give each cluster's cells and the clusters' areas. Every input of a spare is held by
# a tie cell of its own cluster with at most SPARE_TIE_FANOUT loads, high on RESET_B and low
# elsewhere, and no spare flop stands in a chain.
if {[info exists ::env(SPARE_CELLS)] && [info exists ::env(SPARE_AREAS)]} {
    set clusters 0
    foreach {area columns rows} $::env(SPARE_AREAS) { incr clusters [expr {$columns * $rows}] }
    set planned [expr {$clusters * [tcl::mathop::+ {*}[lmap {cell count} $::env(SPARE_CELLS) { set count }]]}]
    set found 0
    set loose {}
    set centres {}
    set spare_area 0.0
    foreach inst $spares {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set spare_area [expr {$spare_area + [area [$inst getBBox]]}]
        regexp {^spare_([^_]+)_} $name -> cluster
        set box [$inst getBBox]
        dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![$inst isFixed]} { lappend loose "$name not fixed" }
        if {[string match sg13g2_tie* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] - 1 > $::env(SPARE_TIE_FANOUT)} {
                    lappend loose "$name over $::env(SPARE_TIE_FANOUT) loads"
                }
            }
            continue
        }
        incr found
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set driver ""
            if {[$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ne $tie || ![string match spare_${cluster}_* [$driver getName]]} {
                lappend loose "$name/$pin not on a $tie of its cluster"
            }
        }
    }
    result spare_cells [expr {$found == $planned && ![llength $loose] && ![llength $chained_spares]}] \
        "$found spare cells of $planned planned in $clusters clusters, [llength $loose] loose [lrange $loose 0 2], [llength $chained_spares] in the chains [lrange $chained_spares 0 2]"

    set cell_area [tcl::mathop::+ 0.0 {*}[lmap inst $cells { area [$inst getBBox] }]]
    set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 1.0}]
    result spare_share [expr {$spare_area > 0 && $share <= $max_spare_share}] \
        [format "spares and their ties %.0f um2, %.2f%% of %.0f um2 of standard cells, at most %.0f%%" \
            $spare_area [expr {100 * $share}] $cell_area [expr {100 * $max_spare_share}]]

    # Reach: Manhattan distance from each cell to the centre of the nearest cluster. At the top the
    # repeaters in the lane column are left out, being up to half a lane's width from either region.
    set points [dict values [dict map {cluster members} $centres {
        list [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / [llength $members]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
    }]]
    set farthest -1
    set column 0
    if {[llength $points]} {
        foreach inst $cells {
            if {[string match spare_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            if {$level eq "esker_vpu" && $x >= $column_west && $x < $column_east} {
                incr column
                continue
            }
            set nearest [tcl::mathfunc::min {*}[lmap point $points { expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])} }]]
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    set detail [format "farthest cell %.0f um from the nearest of %d clusters, at most %s um" [expr {$farthest / $dbu}] \
        [llength $points] $::env(SPARE_REACH)]
    if {$level eq "esker_vpu"} { append detail ", $column cells in the lane column left out" }
    result spare_reach [expr {$farthest >= 0 && $farthest / $dbu <= $::env(SPARE_REACH)}] $detail
} else {
    result spare_cells 0 "the settings plan no spare cells (SPARE_CELLS, SPARE_AREAS)"
}

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
