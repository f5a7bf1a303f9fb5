# Placement with scan stitching, timing repair and legalization

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/2_pdn.odb
source flow/libraries.tcl
source flow/load.tcl
source flow/scan.tcl
source flow/repair.tcl
source flow/spares.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Global placement, then pin order, then again
# The spare cells go in after the pin order, so that they leave the pins where the design alone
# puts them, and the second placement flows around them.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/$::env(LEVEL)/pins.tcl
spare_insert
global_placement -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE) -density $::env(PLACE_DENSITY)

# Scan chains by location
scan_stitch $results/scan_chains.txt $::env(SCAN_MAX_LENGTH)

# Port buffers
# They go in after stitching, so that the scan ports get theirs. buffer_ports leaves out the
# inputs under case analysis (test_mode, scan_en, the top's scan_clk), and those get a buffer
# of their own at the pin.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set clocks [clock_ports]
foreach bterm [bare_ports] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} continue
    insert_buffer -net [$bterm getNet] -buffer_cell $::env(PORT_BUFFER) -location [bterm_center $bterm] \
        -buffer_name port_buffer -net_name port_net
}
place_port_buffers
report_bare_ports place
if {[info exists ::env(BLOCK_PIN_BUFFERS)]} {
    buffer_block_pins $::env(BLOCK_PIN_BUFFERS) $::env(BLOCK_PIN_BUFFER)
}

# Electrical and setup repair
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_setup
join_regions
detailed_placement

# Second repair on legal places
# Legalization moves repair buffers out of the lanes and crowded channels, some by hundreds of um,
# and repair on the legal places wins most of that back.
estimate_parasitics -placement
repair_setup
join_regions
detailed_placement
check_placement -verbose
report_design_area
spare_report 3_place $results/reports/spares_3_place.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
estimate_parasitics -placement -spef_file $results/3_place.spef
