# Top pins, with dispatch and load on the west edge, store on the east edge, and AHB and test

# Released places
# Pins stay where the chip's integration has them, so the places of the last release, written by
# scripts/pin_places.py, stand in for the pin placer's.
# The places were written for a die of RELEASED_DIE_WIDTH x RELEASED_DIE_HEIGHT um with margins of
# RELEASED_EDGE_MARGIN um at the north and south edges. The west and east pins move up with the
# core, by the growth of the south margin, the north pins with the north edge and the east pins with
# the east edge. The north pins lie above the west region and keep their x.
if {[file exists flow/esker_vpu/pin_places.tcl]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rise [expr {double([[$block getCoreArea] yMin]) / $dbu - $::env(RELEASED_EDGE_MARGIN)}]
    set released_north $::env(RELEASED_DIE_HEIGHT)
    set north_rise [expr {double([[$block getDieArea] yMax]) / $dbu - $released_north}]
    set widening [expr {double([[$block getDieArea] xMax]) / $dbu - $::env(RELEASED_DIE_WIDTH)}]
    set released_east $::env(RELEASED_DIE_WIDTH)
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
