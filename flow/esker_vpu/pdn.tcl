# Top power grid of Metal1 rails and TopMetal1 and TopMetal2 straps, joining the lanes from TopMetal2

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes [$inst getBBox] }
}
set lanes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]

# TopMetal2 pitch
# The straps repeat with the lanes, so that each channel lies across the gap between a VSS and a
# VDD strap and the channel rows reach both. At 25 um a strap fills too much of a channel for
# the grid to add straps of the other rail there. The 75.6 um pitch is stretched until a whole
# number of half pitches spans one lane and channel (580.02 um / 15 = 38.67 um).
set strap_width 25.0
set lane_pitch [expr {double([[lindex $lanes 1] yMin] - [[lindex $lanes 0] yMin]) / $dbu}]
set strap_pitch [expr {round(200.0 * $lane_pitch / round($lane_pitch / 37.8)) / 100.0}]
set half_pitch [expr {$strap_pitch / 2}]
set channel_middle [expr {([[lindex $lanes 0] yMax] + [[lindex $lanes 1] yMin]) / 2.0 / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set gaps [expr {floor(($channel_middle - $core_bottom - $strap_width / 2) / $half_pitch - 0.5)}]
set strap_offset [expr {round(100.0 * ($channel_middle - ($gaps + 0.5) * $half_pitch - $core_bottom)) / 100.0}]
puts [format "pdn: TopMetal2 straps %.2f um wide at %.2f um, offset %.2f um" $strap_width $strap_pitch $strap_offset]

# Standard cell grid
# Two rails of 25 um cover 65% of TopMetal2, under the kit's 70% density limit, and no strap
# reaches the 35 um width at which the kit asks for slits.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grid
# The lanes bring their supplies up on TopMetal1 stripes, which TopMetal2 crosses.
define_pdn_grid -name lanes -macro -cells vpu_lane -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Wide TopMetal1 straps
# The west region and the east strip draw their current from the north and south edges over these
# straps. The grid makes each via stack down to Metal1 as wide as its strap, which would close the
# Metal2 and Metal4 tracks under a wide one. So the straps are built 2.2 um wide with their stacks
# and widened here. They keep 2 um off the lanes, whose TopMetal1 is all obstruction.
# The straps also load the Metal5 wires under them. At 25 um the long nets of the west region
# gained 2% of capacitance, and one load pin went over its 300 fF limit at sign-off.
set wide_width 15.0
set wide_half [expr {round($wide_width * $dbu / 2)}]
set lane_clearance [expr {round(2.0 * $dbu)}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$core dy] / 2} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            set west [expr {$middle - $wide_half}]
            set east [expr {$middle + $wide_half}]
            foreach lane $lanes {
                if {$middle < [$lane xMin]} { set east [expr {min($east, [$lane xMin] - $lane_clearance)}] }
                if {$middle > [$lane xMax]} { set west [expr {max($west, [$lane xMax] + $lane_clearance)}] }
            }
            odb::dbSBox_create $swire [$box getTechLayer] $west [$box yMin] $east [$box yMax] STRIPE
        }
    }
}

# Supply taps
# Five feed points a rail on the outermost TopMetal2 stripes, three along the north edge and two
# along the south edge. The sign-off configuration feeds the grid at these points.
# Each tap is moved to the nearest point 5 um plus a multiple of 10 um from the stripe's west end,
# where the IR solver puts its nodes on a strap. A 5 um feed box that holds no node feeds nothing,
# and the solver gives no warning for it.
set taps [open $results/supply_taps.txt w]
foreach net {VDD VSS} {
    set stripes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend stripes [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
    }
    set stripes [lsort -integer -index 0 $stripes]
    foreach {stripe shares} {end {0.25 0.5 0.75} 0 {0.33 0.67}} {
        lassign [lindex $stripes $stripe] y x0 x1
        foreach share $shares {
            set x [expr {$x0 + $share * ($x1 - $x0)}]
            set x [expr {$x0 + 5 * $dbu + round(($x - $x0 - 5 * $dbu) / (10.0 * $dbu)) * 10 * $dbu}]
            puts $taps [format "%s TopMetal2 %.2f %.2f" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
close $taps

write_db $results/2_pdn.odb
