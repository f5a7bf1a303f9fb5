# Lane pins, with the store ports on the east edge and all others on the west edge

# Released places
# Pins stay where the chip's integration has them, so the places of the last release, written by
# scripts/pin_places.py, stand in for the pin placer's.
# The places were written for release 1.3's core. The pins keep their order along their edge, with
# their distances from the core's south edge scaled to the core's height and put on the Metal3
# tracks, at least 0.84 um apart. The east pins move with the east edge.
if {[file exists flow/vpu_lane/pin_places.tcl]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set scale [expr {$::env(CORE_HEIGHT) / $::env(RELEASED_CORE_HEIGHT)}]
    set widening [expr {$::env(CORE_WIDTH) - $::env(RELEASED_CORE_WIDTH)}]
    set track 0.42
    set spacing 0.84
    set edges [dict create]
    set places [open flow/vpu_lane/pin_places.tcl]
    foreach line [split [read $places] "\n"] {
        if {![regexp {^(place_pin .* -location \{)(\S+) (\S+)(\}.*)$} $line -> head x y tail]} continue
        dict lappend edges $x [list $y $head $tail]
    }
    close $places
    foreach x [dict keys $edges] {
        set new_x [expr {$x > 1.0 ? $x + $widening : $x}]
        set last -1e9
        foreach pin [lsort -real -index 0 [dict get $edges $x]] {
            lassign $pin y head tail
            set y [expr {round(($core_south + ($y - $core_south) * $scale) / $track) * $track}]
            if {$y < $last + $spacing - 1e-6} { set y [expr {$last + $spacing}] }
            set last $y
            eval "$head[format %.2f $new_x] [format %.2f $y]$tail"
        }
    }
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
