# Placement with scan stitching, electrical repair and legalization

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/2_pdn.odb
source flow/libraries.tcl
source flow/load.tcl
source flow/scan.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Global placement, then pin order, then again
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/$::env(LEVEL)/pins.tcl
if {$::env(GPL_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
    global_placement -density $::env(PLACE_DENSITY)
}

# Scan chains by location
scan_stitch $results/scan_chains.txt $::env(SCAN_MAX_LENGTH)

# Electrical repair
estimate_parasitics -placement
repair_design

# Region members
# Repair buffers join no group. Those placed inside a region join its group, so that
# legalization keeps them next to the logic they serve.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                break
            }
        }
    }
}

# Legalization
detailed_placement
check_placement -verbose
report_design_area

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
