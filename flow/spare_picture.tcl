# Picture of a level's placement with its spare clusters framed

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
if {$::env(LEVEL) eq "esker_vpu"} {
    read_lef $::env(LANE_LEF)
}
read_def $::env(RESULTS)/3_place.def
set block [ord::get_db_block]

# Outline of each cluster
set outlines {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $outlines $cluster]} {
        lassign [dict get $outlines $cluster] x_min y_min x_max y_max
        dict set outlines $cluster [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
            [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
    } else {
        dict set outlines $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![dict size $outlines]} { error "spare_picture: no spare cells in $::env(RESULTS)/3_place.def" }

# Frames
# The picture can't highlight cells outside the GUI, so each cluster gets a frame of obstructions
# on TopMetal1, which the placement leaves empty, 12 um out from the cluster and 6 um wide.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {12 * $dbu}]
set width [expr {6 * $dbu}]
dict for {cluster outline} $outlines {
    lassign $outline x_min y_min x_max y_max
    set x_min [expr {$x_min - $gap}]
    set y_min [expr {$y_min - $gap}]
    set x_max [expr {$x_max + $gap}]
    set y_max [expr {$y_max + $gap}]
    odb::dbObstruction_create $block $layer $x_min $y_min $x_max [expr {$y_min + $width}]
    odb::dbObstruction_create $block $layer $x_min [expr {$y_max - $width}] $x_max $y_max
    odb::dbObstruction_create $block $layer $x_min $y_min [expr {$x_min + $width}] $y_max
    odb::dbObstruction_create $block $layer [expr {$x_max - $width}] $y_min $x_max $y_max
}
puts "spare_picture: [dict size $outlines] clusters framed"

save_image -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(RESULTS)/spare_cells.png
