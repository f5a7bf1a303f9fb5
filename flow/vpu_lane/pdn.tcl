# Lane power grid of Metal1 rails, Metal5 straps and TopMetal1 straps, with supply pins on TopMetal1

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Metal5 straps
# Every tenth row, as the kit's platform grid has them.
set metal5_pitch [expr {10 * $row_height}]
set metal5_offset [expr {2.5 * $row_height}]

# TopMetal1 straps
# The top lays a TopMetal2 strap over each of them, so their pitch is the top's too. A whole
# number of pitches spans the core, near the kit's platform pitch of 75.6 um, with each rail's
# strap a quarter pitch in from its core edge. The straps are an eighth of the pitch wide, which
# puts TopMetal1 at the kit's minimum density of 25% and four columns of TopVia2 under each strap
# of the top. Widths and pitches are kept on a 0.02 um grid, so that halves stay on the kit's grid.
set strap_count [expr {max(1, round($core_width / ($metal5_pitch * 2)))}]
set strap_pitch [expr {floor(50.0 * $core_width / $strap_count) / 50.0}]
set strap_width [expr {round(50.0 * $strap_pitch / 8) / 50.0}]
set strap_offset [expr {round(50.0 * ($strap_pitch / 4 - $strap_width / 2)) / 50.0}]
puts [format "pdn: TopMetal1 straps %.2f um wide at %.2f um, offset %.2f um, %d a rail" \
    $strap_width $strap_pitch $strap_offset $strap_count]

# Standard cell grid
# The via stacks from the rails up to TopMetal1 are held to two cuts across, as on a strap of the
# minimum width, so that a wide strap closes no more Metal2 and Metal4 tracks than a narrow one.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs bring their supplies up on Metal4 stripes, which the core grid never reaches.
# Metal5 straps across them join those stripes to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $results/2_pdn.odb
