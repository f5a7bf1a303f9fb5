# Spare cells for metal-only changes

# Areas
# A placement region by its name, or sram_band, the band between the lane's two rows of SRAMs
# across the whole core. Returns xMin yMin xMax yMax in database units.
proc spare_area_box {name} {
    set block [ord::get_db_block]
    set region [$block findRegion $name]
    if {$region ne "NULL"} {
        set box [lindex [$region getBoundaries] 0]
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$name ne "sram_band"} { error "spares: no area $name" }
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set south [$core yMin]
    set north [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $middle} {
            set south [expr {max($south, [$box yMax])}]
        } else {
            set north [expr {min($north, [$box yMin])}]
        }
    }
    return [list [$core xMin] $south [$core xMax] $north]
}

# Cluster sites
# Columns and rows of an area, the outer ones SPARE_EDGE inside its edges, the others evenly
# spaced between them, and a single one on the centre line. Returns name, area, x and y (dbu).
proc spare_axis {low high count edge} {
    if {$count == 1} { return [list [expr {($low + $high) / 2}]] }
    set first [expr {$low + $edge}]
    set step [expr {($high - $edge - $first) / double($count - 1)}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {round($first + $index * $step)}]
    }
    return $points
}

proc spare_sites {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set edge [expr {round($::env(SPARE_EDGE) * $dbu)}]
    set sites {}
    foreach {area columns rows} $::env(SPARE_AREAS) {
        lassign [spare_area_box $area] x_min y_min x_max y_max
        foreach x [spare_axis $x_min $x_max $columns $edge] {
            foreach y [spare_axis $y_min $y_max $rows $edge] {
                lappend sites [list [format c%02d [llength $sites]] $area $x $y]
            }
        }
    }
    return $sites
}

# Rows for a block of cells
# Free row pieces inside the area that are wide enough, nearest to the site first, one a row.
# Rows were cut around the macros and their halos, and blockages are left out here.
proc spare_rows {area x y width} {
    set block [ord::get_db_block]
    lassign [spare_area_box $area] x_min y_min x_max y_max
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min || [$box yMax] > $y_max} continue
        set low [expr {max([$box xMin], $x_min)}]
        set high [expr {min([$box xMax], $x_max)}]
        foreach blockage [$block getBlockages] {
            set shape [$blockage getBBox]
            if {[$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]} continue
            if {[$shape xMax] <= $x} {
                set low [expr {max($low, [$shape xMax])}]
            } elseif {[$shape xMin] >= $x} {
                set high [expr {min($high, [$shape xMin])}]
            } else {
                set high $low
            }
        }
        if {$high - $low < $width} continue
        lappend candidates [list $row $low $high [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    }
    set chosen {}
    set heights {}
    foreach candidate [lsort -integer -index 3 $candidates] {
        set row_y [[[lindex $candidate 0] getBBox] yMin]
        if {$row_y in $heights} continue
        lappend heights $row_y
        lappend chosen $candidate
    }
    return $chosen
}

# One cluster as a compact block
# The block takes about as many rows as a square of its area. The cells go to rows of about equal
# width, the widest first into the row with the least so far, and each row's part is centred on the
# site and snapped to the row's sites.
proc spare_place {insts x y area} {
    set total 0
    set widest 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        incr total $width
        set widest [expr {max($widest, $width)}]
    }
    set height [[[lindex $insts 0] getMaster] getHeight]
    set count [expr {max(1, round($total / sqrt(double($total) * $height)))}]
    set shares [lrepeat $count {}]
    set widths [lrepeat $count 0]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
        set least [lindex [lsort -integer -indices $widths] 0]
        lset shares $least [concat [lindex $shares $least] [list $inst]]
        lset widths $least [expr {[lindex $widths $least] + [[$inst getMaster] getWidth]}]
    }
    set need [tcl::mathfunc::max {*}$widths]

    set rows [lrange [spare_rows $area $x $y $need] 0 [expr {$count - 1}]]
    if {[llength $rows] < $count} { error "spares: [llength $rows] free rows of $count near [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
    set rows [lsort -command {apply {{a b} {expr {[[[lindex $a 0] getBBox] yMin] - [[[lindex $b 0] getBBox] yMin]}}}} $rows]
    foreach candidate $rows share $shares width $widths {
        lassign $candidate row low high
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set left [expr {max($low, min($high - $width, $x - $width / 2))}]
        set left [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
        if {$left + $width > $high} { incr left -$site }
        set row_y [[$row getBBox] yMin]
        foreach inst $share {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left [[$inst getMaster] getWidth]
        }
    }
}

# Insertion
# Every input is tied low through tie cells of the cluster's own, at most SPARE_TIE_FANOUT pins
# each, but the flops' RESET_B, which is tied high. Outputs stay open. The cells are FIXED and
# dont_touch, so that placement flows around them and no repair or stitching takes them. Cells of
# a site inside a placement region join its group, which the east strip needs, being exclusive.
# The spare flops are the design's scan flop with CLK tied low. A change that needs a register can
# join the nearest chain by metal, and until then they are off the chains and the clock tree, so
# they change no chain, shift test or tree and draw no clock power.
proc spare_insert {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set fanout $::env(SPARE_TIE_FANOUT)
    set cells 0
    set ties 0
    foreach site [spare_sites] {
        lassign $site cluster area x y
        set insts {}
        set low {}
        set high {}
        set index 0
        foreach {cell count} $::env(SPARE_CELLS) {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} { error "spares: no cell $cell" }
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
                incr index
                lappend insts $inst
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                        lappend high $iterm
                    } else {
                        lappend low $iterm
                    }
                }
            }
        }
        incr cells $index

        # The pins are dealt out to the tie nets in turn, so that no net meets two pins of one
        # cell. Sign-off's extraction left a net in two pieces where a tie net joined the A and B
        # pins of one spare by a short Metal2 stub.
        set tie 0
        foreach {pins master pin kind} [list $low sg13g2_tielo L_LO low $high sg13g2_tiehi L_HI high] {
            set nets {}
            for {set count 0} {$count < ([llength $pins] + $fanout - 1) / $fanout} {incr count} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_tie$tie]
                set net [odb::dbNet_create $block spare_${cluster}_$kind$tie]
                incr tie
                [$inst findITerm $pin] connect $net
                lappend nets $net
                lappend insts $inst
            }
            set turn 0
            foreach iterm $pins {
                $iterm connect [lindex $nets [expr {$turn % [llength $nets]}]]
                incr turn
            }
            foreach net $nets { $net setDoNotTouch 1 }
        }
        incr ties $tie

        spare_place $insts $x $y $area
        set group "NULL"
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set group [lindex [$region getGroups] 0]
            }
        }
        foreach inst $insts {
            $inst setDoNotTouch 1
            if {$group ne "NULL"} { $group addInst $inst }
        }
        puts [format "spares: %s in %s at %.2f %.2f, %d cells and %d tie cells" $cluster $area \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] $index $tie]
    }
    global_connect
    puts "spares: [llength [spare_sites]] clusters, $cells cells and $ties tie cells"
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Report
# Count, area and share of the spares in the level's standard cells (macros and fillers left
# out), and the utilization with and without them: over the core with the SRAMs in the lane, and
# of each placement region at the top.
proc spare_report {stage file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spare_cells 0
    set spare_ties 0
    set spare_area 0.0
    set cell_area 0.0
    set macro_area 0.0
    set unfixed {}
    set boxes {}
    foreach region [$block getRegions] {
        dict set boxes [$region getName] [lindex [$region getBoundaries] 0]
    }
    set used [dict map {name box} $boxes { list 0.0 0.0 }]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + $area}]
        set spare [is_spare $inst]
        if {$spare} {
            set spare_area [expr {$spare_area + $area}]
            if {[string match sg13g2_tie* [$master getName]]} { incr spare_ties } else { incr spare_cells }
            if {![$inst isFixed] || ![$inst isDoNotTouch]} { lappend unfixed [$inst getName] }
        }
        lassign [$inst getLocation] x y
        dict for {name box} $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                lassign [dict get $used $name] with without
                dict set used $name [list [expr {$with + $area}] [expr {$spare ? $without : $without + $area}]]
            }
        }
    }

    set lines {}
    lappend lines [format "spares %s: %d clusters, %d spare cells and %d tie cells, %.0f um2" $stage \
        [llength [spare_sites]] $spare_cells $spare_ties $spare_area]
    lappend lines [format "spares %s: %.2f%% of %.0f um2 of standard cells, budget 2%%" $stage \
        [expr {100 * $spare_area / $cell_area}] $cell_area]
    if {[dict size $boxes]} {
        dict for {name box} $boxes {
            lassign [dict get $used $name] with without
            set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
            lappend lines [format "spares %s: %s utilization %.1f%% with spares, %.1f%% without" $stage $name \
                [expr {100 * $with / $area}] [expr {100 * $without / $area}]]
        }
    } else {
        set core [$block getCoreArea]
        set area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
        lappend lines [format "spares %s: core utilization with the SRAMs %.1f%% with spares, %.1f%% without" $stage \
            [expr {100 * ($cell_area + $macro_area) / $area}] [expr {100 * ($cell_area - $spare_area + $macro_area) / $area}]]
    }
    lappend lines "spares $stage: [llength $unfixed] spare or tie cells not FIXED and dont_touch [lrange $unfixed 0 4]"

    # Reach of the farthest cell
    # At the top only the regions count, because the repeaters in the channels between the lanes
    # lie up to a lane's half width from either region.
    set centres [lmap site [spare_sites] { lrange $site 2 3 }]
    set farthest 0
    set outside 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        if {[dict size $boxes]} {
            set inside 0
            dict for {name box} $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
            }
            if {!$inside} {
                incr outside
                continue
            }
        }
        set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
            expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
        }]]
        set farthest [expr {max($farthest, $nearest)}]
    }
    set line [format "spares %s: farthest cell %.0f um from its nearest cluster, reach %s um" $stage \
        [expr {double($farthest) / $dbu}] $::env(SPARE_REACH)]
    if {[dict size $boxes]} { append line ", $outside cells outside the regions left out" }
    lappend lines $line

    file mkdir [file dirname $file]
    set channel [open $file w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}
