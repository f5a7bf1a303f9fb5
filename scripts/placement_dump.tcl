# Cells of a layout with their area, place and the driver of their first input

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

# Region edges
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    puts $out "# region [$region getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    set driver -
    set output -
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal] && $driver eq "-"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
            }
            if {$driver eq "-" && [llength [$net getBTerms]]} { set driver "port:[[lindex [$net getBTerms] 0] getName]" }
        }
        if {[$iterm isOutputSignal]} { set output [$net getName] }
    }
    puts $out [join [list [$inst getName] [$master getName] $area [expr {double($x) / $dbu}] $driver $output] \t]
}
close $out
