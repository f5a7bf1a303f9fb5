# Top power grid of Metal1 rails and TopMetal1 and TopMetal2 stripes, joining the lanes from TopMetal2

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

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grid
# The lanes bring their supplies up on TopMetal1 stripes, which TopMetal2 crosses.
define_pdn_grid -name lanes -macro -cells vpu_lane -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Five feed points a rail on the outermost TopMetal2 stripes, three along the north edge and two
# along the south edge. The sign-off configuration feeds the grid at these points.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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
    lassign [lindex $stripes 0] south_y south_x0 south_x1
    lassign [lindex $stripes end] north_y north_x0 north_x1
    foreach share {0.25 0.5 0.75} {
        set x [expr {$north_x0 + $share * ($north_x1 - $north_x0)}]
        puts $taps [format "%s TopMetal2 %.2f %.2f" $net [expr {$x / $dbu}] [expr {double($north_y) / $dbu}]]
    }
    foreach share {0.33 0.67} {
        set x [expr {$south_x0 + $share * ($south_x1 - $south_x0)}]
        puts $taps [format "%s TopMetal2 %.2f %.2f" $net [expr {$x / $dbu}] [expr {double($south_y) / $dbu}]]
    }
}
close $taps

write_db $results/2_pdn.odb
