# Lane floorplan with two rows of SRAMs along the slab, their pins facing the band between them

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
source flow/libraries.tcl
read_verilog $results/synth/synth.v
link_design vpu_lane
source flow/load.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area to place
# Each flop counts with its scan twin, which is swapped in below.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[dict exists $::scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $::scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set sram [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Core size
# The core holds cells and SRAMs at the planned utilization, with the slab's aspect ratio.
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Frozen outline
# The lane's outline and pins stay where the chip's integration has them, so the core keeps the
# size of the released lane wherever the settings give it.
if {[info exists ::env(CORE_WIDTH)]} { set core_width $::env(CORE_WIDTH) }
if {[info exists ::env(CORE_HEIGHT)]} { set core_height $::env(CORE_HEIGHT) }
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells and SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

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

# SRAM rows
# Two SRAMs a row, centred along the slab. The north row is R0 and the south row MX, so that
# the pins on each SRAM's lower edge face the datapath band between the rows.
set gap $::env(SRAM_GAP)
set row_width [expr {2 * $sram_width + $gap}]
set west [expr {$margin_x + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set north [expr {$margin_y + $core_height - $sram_height}]
set south $margin_y
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst $macros x [list $west [expr {$west + $sram_width + $gap}] $west [expr {$west + $sram_width + $gap}]] \
        y [list $north $north $south $south] orientation {R0 R0 MX MX} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
source flow/vpu_lane/pins.tcl

# Scan flops and clock gates
scan_swap $::env(SCAN_CLOCK_ROOTS)
scan_gate_enables $::env(SCAN_CLOCK_ROOTS)

write_db $results/1_floorplan.odb
