# Top power grid of Metal1 rails and TopMetal2 straps from the north edge to the south edge,
# laid over the lanes' TopMetal1 straps

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [expr {double([$core xMin]) / $dbu}]

# Lane straps
# The lanes stand in one column, R0 or MX, so their TopMetal1 straps line up from lane to lane.
# The straps of each rail are read from the lane's own pins, in die coordinates.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes $inst }
}
if {![llength $lanes]} { error "pdn: no lane in the floorplan" }
set lane [lindex $lanes 0]
foreach other $lanes {
    if {[[$other getMaster] getName] ne [[$lane getMaster] getName] || [[$other getBBox] xMin] != [[$lane getBBox] xMin]} {
        error "pdn: lane [$other getName] is not in the column of [$lane getName]"
    }
    if {[$other getOrient] ni {R0 MX}} { error "pdn: lane [$other getName] is turned ([$other getOrient])" }
}

proc lane_straps {lane net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set west [[$lane getBBox] xMin]
    set straps {}
    foreach mterm [[$lane getMaster] getMTerms] {
        if {[$mterm getName] ne $net} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                lappend straps [list [expr {($west + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {double([$box getDX]) / $dbu}]]
            }
        }
    }
    if {[llength $straps] < 2} { error "pdn: [$lane getName] has fewer than two TopMetal1 straps on $net" }
    lsort -real -index 0 $straps
}
set vdd_straps [lane_straps $lane VDD]
set vss_straps [lane_straps $lane VSS]
set strap_pitch [expr {[lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]}]
set lane_strap_width [lindex $vdd_straps 0 1]
set vdd_first [lindex $vdd_straps 0 0]
set vss_first [lindex $vss_straps 0 0]

# TopMetal2 straps
# One strap a rail each pitch, over each lane strap and on in the same rhythm over the west
# region and the east strip. A quarter of the pitch gives TopMetal2 a density of 50%, between the
# kit's 25% and 70%, with no strap near the 30 um at which the kit asks for slits.
set strap_width [expr {round(50.0 * $strap_pitch / 4) / 50.0}]
set spacing [expr {$strap_pitch / 2 - $strap_width}]
set starts_with [expr {$vdd_first < $vss_first ? "POWER" : "GROUND"}]
set first [expr {min($vdd_first, $vss_first)}]

# The grid's offset places a strap's centre line, counted from the core's west edge.
set offset [expr {fmod($first - $core_west, $strap_pitch)}]
if {$offset < 0} { set offset [expr {$offset + $strap_pitch}] }
set offset [expr {round($offset * 200) / 200.0}]
puts [format "pdn: lanes' TopMetal1 straps %.2f um wide at %.2f um; TopMetal2 straps %.2f um wide, offset %.3f um, %s first" \
    $lane_strap_width $strap_pitch $strap_width $offset $starts_with]

# TopMetal2 direction
# TopMetal2 runs north to south here, against its routing direction, which only signal routing
# reads and no signal uses. The direction is turned for the grid alone and turned back after it.
set topmetal2 [$tech findLayer TopMetal2]
set routing_direction [$topmetal2 getDirection]
$topmetal2 setDirection VERTICAL

# Standard cell grid
# The west region and the east strip take TopMetal1 straps under the TopMetal2 straps, 2.2 um
# wide as in the kit's platform grid, which holds one column of TopVia2. Their via stacks stay as
# wide as the strap. Stacks held to two cuts across, as in the lane, stand off the routing
# tracks here, and global route then overflowed in 20,000 places against 2,453.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with $starts_with
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set region_strap_width 2.2
add_pdn_stripe -grid core -layer TopMetal1 -width $region_strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $region_strap_width}] -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -spacing $spacing \
    -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grid
# The lanes' TopMetal1 straps lie under the TopMetal2 straps along their whole length.
define_pdn_grid -name lanes -macro -cells [[$lane getMaster] getName] -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen
$topmetal2 setDirection $routing_direction

# Region straps
# The TopMetal1 straps of the west region and the east strip come out of the generator as long as
# the die, with their TopVia2 arrays. They end at the core here, to leave the margins to the edge
# buses below.
set topmetal1 [$tech findLayer TopMetal1]
set core_south [$core yMin]
set core_north [$core yMax]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] >= $core_south || [$box yMax] <= $core_north} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                set params [$via getViaParams]
                if {[[$params getCutLayer] getName] ne "TopVia2"} continue
                set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
                set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
                $params setNumCutRows [expr {($core_north - $core_south - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
                set name [format "region_via_%d_%d" [$box getDX] [$params getNumCutRows]]
                set clipped [$block findVia $name]
                if {$clipped eq "NULL"} {
                    set clipped [odb::dbVia_create $block $name]
                    $clipped setViaGenerateRule [$via getViaGenerateRule]
                    $clipped setViaParams $params
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $clipped $x [expr {($core_south + $core_north) / 2}] STRIPE
            } elseif {[$box getTechLayer] eq $topmetal1} {
                set west [$box xMin]
                set east [$box xMax]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $topmetal1 $west $core_south $east $core_north STRIPE
            }
        }
    }
}

# The generator also made block pins of the region straps' TopMetal1 ends at the die edge. The
# chip's taps land on TopMetal2 alone, so the supply pins keep only their TopMetal2 shapes.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $kept {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
        }
    }
}

# Edge buses
# The chip feeds each rail at five points only, so the current of a tap has to spread along its
# share of the edge before it goes down the straps. TopMetal1 buses of both rails lie in the
# north and south margins, outside the lanes, whose TopMetal1 carries their own straps. Every
# TopMetal2 strap crosses the buses and lands on its own rail's buses through TopVia2 arrays.
# The buses stay under the 30 um at which the kit asks for slits.
set bus_width [expr {round($::env(EDGE_BUS_WIDTH) * $dbu)}]
set bus_gap [expr {round($::env(EDGE_BUS_GAP) * $dbu)}]
set strap_via {}
foreach via [$block getVias] {
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] eq "TopVia2"} { set strap_via $via; break }
}
if {$strap_via eq ""} { error "pdn: no TopVia2 array in the grid to take the bus vias from" }

proc rail_straps {net} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box getDY] <= [$box getDX]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
        }
    }
    lsort -integer -index 0 $straps
}

set via_count 0
foreach edge {north south} {
    set place 0
    foreach net [lrepeat $::env(EDGE_BUSES_[string toupper $edge]) VDD VSS] {
        set straps [rail_straps $net]
        set offset [expr {$bus_gap + $place * ($bus_width + $bus_gap)}]
        incr place
        if {$edge eq "north"} {
            set top [expr {[$die yMax] - $offset}]
            set bottom [expr {$top - $bus_width}]
        } else {
            set bottom [expr {[$die yMin] + $offset}]
            set top [expr {$bottom + $bus_width}]
        }
        if {($edge eq "north" && $bottom < [$core yMax]) || ($edge eq "south" && $top > [$core yMin])} {
            error "pdn: the $edge margin has no room for the $net bus"
        }
        lassign [lindex $straps 0] x - - width
        set west [expr {$x - $width / 2}]
        lassign [lindex $straps end] x - - width
        set east [expr {$x + $width / 2}]
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire $topmetal1 $west $bottom $east $top STRIPE

        # One array for each strap, as wide as the strap and the bus allow
        foreach strap $straps {
            lassign $strap x - - width
            set name [format "edge_via_%d_%d" $width $bus_width]
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                set params [$strap_via getViaParams]
                set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
                set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
                set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
                $params setNumCutCols [expr {($width - 2 * $enclosure_x + [$params getXCutSpacing]) / $cut_pitch}]
                $params setNumCutRows [expr {($bus_width - 2 * $enclosure_y + [$params getYCutSpacing]) / $cut_pitch}]
                set via [odb::dbVia_create $block $name]
                $via setViaGenerateRule [$strap_via getViaGenerateRule]
                $via setViaParams $params
            }
            odb::dbSBox_create $swire $via $x [expr {($bottom + $top) / 2}] STRIPE
            incr via_count
        }
        puts [format "pdn: %s bus on %s at %.2f to %.2f um, %d strap vias" $net $edge \
            [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [llength $straps]]
    }
}

# Supply taps
# Five taps a rail, three along the north edge and two along the south edge, each where a strap
# of its rail ends at the middle of its share of the edge (a third of the north edge, half of the
# south edge). The sign-off configuration takes these points as its power sources
# (scripts/power_sources.py), each modelled as a square of the strap's width, which always holds
# nodes of the IR solver.
set die_west [$die xMin]
set die_width [$die dx]
set taps [open $results/supply_taps.txt w]
foreach net {VDD VSS} {
    set straps [rail_straps $net]
    foreach {edge count} {north 3 south 2} {
        for {set tap 1} {$tap <= $count} {incr tap} {
            set middle [expr {$die_west + ($tap - 0.5) * $die_width / $count}]
            set best {}
            foreach strap $straps {
                if {![llength $best] || abs([lindex $strap 0] - $middle) < abs([lindex $best 0] - $middle)} { set best $strap }
            }
            lassign $best x south north width
            set y [expr {$edge eq "north" ? $north - $width / 2 : $south + $width / 2}]
            puts $taps [format "%s TopMetal2 %.3f %.3f %s-%d" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $edge $tap]
        }
    }
}
close $taps

write_db $results/2_pdn.odb
