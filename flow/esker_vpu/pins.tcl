# Top pins, with dispatch and load on the west edge, store on the east edge, and AHB and test

# Released places
# Pins stay where the chip's integration has them, so the places of the last release, written by
# scripts/pin_places.py, stand in for the pin placer's.
# The places were written for margins of RELEASED_EDGE_MARGIN um at the north and south edges and
# a west region RELEASED_WEST_WIDTH um wide. The wider margins of the edge buses move the core up
# by the growth of the south margin, and the west and east pins with it, and the north edge by the
# growth of both, and the north pins with it. The wider west region moves the east edge, and the
# east pins with it. The north pins lie above the west region and keep their x.
if {[file exists flow/esker_vpu/pin_places.tcl]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rise [expr {double([[$block getCoreArea] yMin]) / $dbu - $::env(RELEASED_EDGE_MARGIN)}]
    set released_north [expr {double([[$block getCoreArea] yMax]) / $dbu - $rise + $::env(RELEASED_EDGE_MARGIN)}]
    set north_rise [expr {double([[$block getDieArea] yMax]) / $dbu - $released_north}]
    set widening [expr {$::env(WEST_WIDTH) - $::env(RELEASED_WEST_WIDTH)}]
    set released_east [expr {double([[$block getDieArea] xMax]) / $dbu - $widening}]
    set places [open flow/esker_vpu/pin_places.tcl]
    foreach line [split [read $places] "\n"] {
        if {![regexp {^(place_pin .* -location \{)(\S+) (\S+)(\}.*)$} $line -> head x y tail]} continue
        if {$y >= $released_north - 1.0} {
            set y [expr {$y + $north_rise}]
        } elseif {$y > 1.0} {
            set y [expr {$y + $rise}]
        }
        if {$x >= $released_east - 1.0} {
            set x [expr {$x + $widening}]
        }
        eval "$head[format %.2f $x] [format %.2f $y]$tail"
    }
    close $places
    return
}
# on the north edge above the west region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_west [expr {[tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : 1e12}
}]] / double($dbu)}]

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(disp_|ldq_|ldr_|core_clk$|core_rst_n$)} $name]} {
        lappend west $name
    } elseif {[string match st_* $name]} {
        lappend east $name
    } else {
        lappend north $name
    }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:0-[expr {int($column_west - $::env(LANE_HALO))}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84
