# Lane pins, with the store ports on the east edge and all others on the west edge

# Released places
# Pins stay where the chip's integration has them, so the places of the last release, written by
# scripts/pin_places.py, stand in for the pin placer's.
if {[file exists flow/vpu_lane/pin_places.tcl]} {
    source flow/vpu_lane/pin_places.tcl
    return
}

set east {}
set west {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match st_* [$bterm getName]]} {
        lappend east [$bterm getName]
    } else {
        lappend west [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84
