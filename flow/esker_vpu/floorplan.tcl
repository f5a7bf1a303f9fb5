# Top floorplan with four lane slabs stacked between a west region and an east strip

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(LANE_LEF)
source flow/libraries.tcl
read_verilog $results/synth/synth.v
link_design esker_vpu
source flow/load.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Store half
# Its cells go to the east strip. The instance is found by its module in the netlist, inside the
# top's own logic, whose instance is found by its module too.
set file [open $results/synth/synth.v]
set text [read $file]
close $file
if {![regexp -line {^\s*vpu_core\s+(\w+)\s*\(} $text -> core] ||
    ![regexp -line {^\s*vpu_lsu_store\S*\s+(\w+)\s*\(} $text -> store]} {
    error "floorplan: the top's own logic or its store half is not in the netlist"
}
set store $core/$store
puts "floorplan: store half $store"

# Area to place
# Each flop counts with its scan twin, which is swapped in below.
set cell_area 0.0
set store_area 0.0
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend lanes $inst
        continue
    }
    if {[dict exists $::scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $store/* [$inst getName]]} {
        set store_area [expr {$store_area + $area}]
    }
}

# Synthesis buffers
# They were chosen before the cells had places, and repair on the placed cells buffers better. They
# count in the regions' sizes above, and are taken out before placement. The names are listed,
# because remove_buffers with no names strips every buffer.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend synthesis_buffers [$inst getName] }
}
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}
puts "floorplan: [llength $synthesis_buffers] synthesis buffers taken out"

set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set lane [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Core size
# Each region is sized on its own cells, with the area that placement adds to them. East strip =
# max(256 rotator wires x 0.48 um / 2 vertical layers / track share, store cells x growth / 0.68 /
# height). West region = the other cells x growth / 0.68 / height. Sizing the west region from all
# cells less the strip had it at 82% in run 16.
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization $::env(CORE_UTILIZATION)
set channel $::env(LANE_CHANNEL)
set halo $::env(LANE_HALO)
set core_height [expr {ceil((4 * $lane_height + 3 * $channel) / $row_height) * $row_height}]
set wire_width [expr {$::env(EAST_STRIP_WIRES) * 0.48 / 2 / $::env(EAST_STRIP_TRACK_SHARE)}]
set growth $::env(PLACEMENT_GROWTH)
set east_width [expr {max($store_area * $growth / $utilization / $core_height, $wire_width)}]
set east_width [expr {ceil($east_width / $site_width) * $site_width}]
set west_width [expr {ceil(($cell_area - $store_area) * $growth / $utilization / $core_height / $site_width) * $site_width}]
puts [format "floorplan: top cells %.0f um2 (store half %.0f um2) size the west region at %.2f um and the east strip at %.2f um" \
    $cell_area $store_area $west_width $east_width]

# Frozen widths
# The outline, pins and lane places of a signed-off release stay put, so the regions keep the
# widths that the release was built with wherever the settings give them.
if {[info exists ::env(WEST_WIDTH)]} { set west_width $::env(WEST_WIDTH) }
if {[info exists ::env(EAST_WIDTH)]} { set east_width $::env(EAST_WIDTH) }
set column_width [expr {ceil(($lane_width + 2 * $halo) / $site_width) * $site_width}]
set core_width [expr {$west_width + $column_width + $east_width}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(SOUTH_MARGIN) / $row_height) * $row_height}]
set margin_north [expr {ceil($::env(NORTH_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $margin_north}]
puts [format "floorplan: top cells %.0f um2 (store half %.0f um2), west %.2f um, east %.2f um, lanes %.2f x %.2f um" \
    $cell_area $store_area $west_width $east_width $lane_width $lane_height]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um along the rows), which routes faster than the kit's default.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lanes
# Stacked from u_lane0 at the south, all R0, with their west pins facing the west region.
set lane_x [expr {$margin_x + $west_width + $halo}]
set lane_y $margin_y
foreach inst $lanes {
    place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f R0" [$inst getName] $lane_x $lane_y]
    set lane_y [expr {$lane_y + $lane_height + $channel}]
}

# Rows along the lanes' north and south edges are cut. Their Metal1 rails would else lie on the
# lane edge and touch the lanes' own Metal1, which the router reports as shorts.
cut_rows -halo_width_x $halo -halo_width_y $::env(LANE_ROW_GAP)

# Keep-out over the lane column
# Global placement puts no logic between the two regions. The blockage is soft and the channels
# keep their rows, so that repair buffers on nets between west and east can be legalized there.
set column_west [expr {$margin_x + $west_width}]
set column_east [expr {$column_west + $column_width}]
create_blockage -soft -region [list $column_west $margin_y $column_east [expr {$margin_y + $core_height}]]

# East strip
set region [odb::dbRegion_create $block east_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($column_east * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region east_strip]
foreach inst [$block getInsts] {
    if {[string match $store/* [$inst getName]]} { $group addInst $inst }
}

# West region
# Every other cell of the top belongs to it. Repair may move logic along a late path into a
# channel, and legalization then takes it back. The region is inclusive, so that repair buffers
# without a group may stand in it too.
set region [odb::dbRegion_create $block west_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round($column_west * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region west_region]
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} { $group addInst $inst }
}

# Pins
source flow/esker_vpu/pins.tcl

# Scan flops and clock gates
scan_swap $::env(SCAN_CLOCK_ROOTS)
scan_gate_enables $::env(SCAN_CLOCK_ROOTS)

write_db $results/1_floorplan.odb
