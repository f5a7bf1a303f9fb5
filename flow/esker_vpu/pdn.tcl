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
# kit's 25% and 70%, with no strap near the 35 um at which the kit asks for slits.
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

# Supply taps
# Five taps a rail, three along the north edge and two along the south edge. Each tap spans its
# share of the edge (a third of the north edge, half of the south edge) and feeds every strap of
# its rail there at the strap's end. Nothing in the block carries current sideways, so a strap
# outside every tap of an edge would be fed from the other edge alone. The sign-off configuration
# takes these points as its power sources (scripts/power_sources.py), each modelled as a square
# of the strap's width, which always holds nodes of the IR solver.
set die_west [$die xMin]
set die_width [$die dx]
set taps [open $results/supply_taps.txt w]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box getDY] <= [$box getDX]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
        }
    }
    set straps [lsort -integer -index 0 $straps]
    foreach {edge count} {north 3 south 2} {
        foreach strap $straps {
            lassign $strap x south north width
            set tap [expr {min($count - 1, ($x - $die_west) * $count / $die_width) + 1}]
            set y [expr {$edge eq "north" ? $north - $width / 2 : $south + $width / 2}]
            puts $taps [format "%s TopMetal2 %.3f %.3f %s-%d" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $edge $tap]
        }
    }
}
close $taps

write_db $results/2_pdn.odb
