# Top pins, with dispatch and load on the west edge, store on the east edge, and AHB and test

# Released places
# Pins stay where the chip's integration has them, so the places of the last release, written by
# scripts/pin_places.py, stand in for the pin placer's.
if {[file exists flow/esker_vpu/pin_places.tcl]} {
    source flow/esker_vpu/pin_places.tcl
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
