# Top flow settings

# Floorplan
# The utilization counts the west region and the east strip only. The store rotator's 256 wires
# get 35% of the strip's vertical tracks. At half, the strip was 123 um wide and its wires asked
# for about 350 vertical tracks where the layer adjustments leave 307.
set ::env(CORE_UTILIZATION) 0.68
set ::env(LANE_CHANNEL) 28.0
set ::env(LANE_HALO) 9.6
set ::env(LANE_ROW_GAP) 1.0
set ::env(EAST_STRIP_WIRES) 256
set ::env(EAST_STRIP_TRACK_SHARE) 0.35
set ::env(CORE_MARGIN) 10.0
# The north and south margins hold TopMetal1 buses, which spread the current of the chip's five
# taps a rail along the edge (specification, section Power grid). Each edge has one bus a rail,
# under the 30 um at which the kit asks for slits.
set ::env(EDGE_BUS_WIDTH) 29.0
set ::env(EDGE_BUS_GAP) 4.0
set ::env(EDGE_BUSES_NORTH) 1
set ::env(EDGE_BUSES_SOUTH) 1
set ::env(NORTH_MARGIN) [expr {$::env(EDGE_BUS_GAP) + 2 * $::env(EDGE_BUSES_NORTH) * ($::env(EDGE_BUS_WIDTH) + $::env(EDGE_BUS_GAP))}]
set ::env(SOUTH_MARGIN) [expr {$::env(EDGE_BUS_GAP) + 2 * $::env(EDGE_BUSES_SOUTH) * ($::env(EDGE_BUS_WIDTH) + $::env(EDGE_BUS_GAP))}]
# Release 1.3's north and south margins, for which the released pin places were written
set ::env(RELEASED_EDGE_MARGIN) 11.34
# Placement adds buffers for the kit's fanout limit of 8, for slew and for setup, and upsizes for
# setup. In run 24 the west region's cells grew from 923,314 um2 as sized (scan twins and the
# synthesis buffers counted) to 1,025,170 um2 after placement, by 11.0%, so the regions are
# sized on their cells times 1.11.
set ::env(PLACEMENT_GROWTH) 1.11
# Region widths. The east strip keeps release 1.3's width, which the rotator's wires set. The west
# region has the width that its cells need at 68% (printed above), set here so that the outline and
# the pin places do not follow small changes of the RTL.
set ::env(WEST_WIDTH) 742.08
# Release 1.3's die, for which the released pin places were written
set ::env(RELEASED_DIE_WIDTH) 2821.44
set ::env(RELEASED_DIE_HEIGHT) 2165.94
set ::env(EAST_WIDTH) 175.68

# Scan
# The top's own flops are those behind its two group clock muxes. The slot counter runs on the pad
# clock and stays off the chains.
set ::env(SCAN_CLOCK_ROOTS) {*/u_mux_top_core/u_cell */u_mux_top_fabric/u_cell}
set ::env(SCAN_END_ROOTS) {*/u_mux_top_core/u_cell}
set ::env(SCAN_MAX_LENGTH) 400

# Placement
# Timing-driven placement only weights nets here. Its own buffering added 16% of area, which
# took the regions over 73%.
set ::env(GPL_KEEP_RESIZE) 0
set ::env(PLACE_DENSITY) 0.75
set ::env(SIGNAL_LAYERS) Metal2-Metal5
# Setup repair keeps 0.15 ns in hand, because the top's paths across the die and through the
# store rotator moved by up to 0.4 ns at global route between builds of the same RTL.
set ::env(SETUP_MARGIN) 0.15
# The flow's timing is the tables' own here. The router's foretelling of sign-off padded the
# lanes' outputs into 0.6 pF wires and missed by 6 ns at global route.
set ::env(SIGNOFF_AIM) 0
set ::env(PORT_BUFFER) sg13g2_buf_2
# The lanes' scan inputs come from pins on the north edge, up to 2 mm away, and need about 1 ns
# of delay cells for hold in capture. In run 24 the repair put them at the far end of the long
# wires, where a delay cell driving 220 fF took 1.9 ns at the slow corner, and func setup from
# scan_in missed by 0.30 ns. A buffer at each lane pin keeps the delay cells on its short net.
set ::env(BLOCK_PIN_BUFFERS) {u_lane*/scan_in*}
set ::env(BLOCK_PIN_BUFFER) sg13g2_buf_2
set ::env(DONT_USE_CELLS) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Clock tree
set ::env(CTS_MAX_SKEW) 0.25
set ::env(GATE_TREE_BUFFER) sg13g2_buf_4
set ::env(HOLD_MARGIN) 0.05

# Scan clock trunk and capture alignment
# At the slow corner the delay cell adds about 0.2 ns and the buffer about 0.1 ns.
set ::env(SCAN_TRUNK_BUFFER) sg13g2_buf_4
set ::env(SCAN_TRUNK_SPACING) 400
set ::env(CAPTURE_DELAY_CELL) sg13g2_dlygate4sd1_1
set ::env(CAPTURE_FINE_CELL) sg13g2_buf_1
set ::env(CAPTURE_MAX_CELLS) 24
# Sign-off read the paths from scan_in into the lanes 0.05 ns worse than the repair at the fast
# corner, where the repair had left them at its margin.
set ::env(CAPTURE_HOLD_MARGIN) 0.1

# Global route
set ::env(GRT_ADJUST_METAL2) 0.65
set ::env(GRT_ADJUST_METAL3) 0.5
set ::env(GRT_ADJUST_UPPER) 0.15
# Detailed routing with its repair on extracted wires gained 0.28, 0.20 and 0.36 ns of setup
# over global route in runs 15, 16 and 18, so a route within 0.3 ns of meeting goes on. Those
# gains were read on the kit's capacitance, where the repair aimed at 0.3 ns, which is about what
# meeting setup on the slow corner's wires now asks of it.
set ::env(GRT_SLACK_LIMIT) 0.3
set ::env(LONG_WIRE_UM) 150
set ::env(LONG_WIRE_BUFFER) sg13g2_buf_4
# Load limits are kept with a quarter in hand on the global routes. Extraction read a long net of
# the load unit 18% over its estimate, and sign-off adds 12% to the extracted wires at the slow
# corner.
set ::env(GRT_CAP_MARGIN) 25

# Detailed route
# Sign-off reads the extracted wires with their capacitance scaled by 1.12 at the slow corner and
# by 0.88 at the fast one, and the routed top is extracted the same way. Read on the kit's values
# alone, the store rotator's paths of run 16 came out 0.31 ns better than at sign-off.
set ::env(EXTRACTION_SCALE_SLOW) 1.12
set ::env(EXTRACTION_SCALE_FAST) 0.88
# The router's extraction gives the core clock tree a third to a half of the resistance that
# sign-off's gives it, so deep registers are clocked up to 0.11 ns later at sign-off. Paths whose
# port budget counts from such a register read up to 0.09 ns better in the flow, so the repair
# on routed wires keeps 0.1 ns in hand.
set ::env(ROUTED_SETUP_MARGIN) 0.1

# Fill
set ::env(FILL_CELLS) {sg13g2_fill_1 sg13g2_fill_2}

# Spare cells
# One cluster's cells, by count, each a third of its count in release 1.3's ECO cell list, rounded
# up. Every cell within SPARE_REACH um (Manhattan) of a cluster's centre can reach it by metal.
set ::env(SPARE_CELLS) {
    sg13g2_inv_1 20 sg13g2_a22oi_1 6 sg13g2_nand2_1 6 sg13g2_o21ai_1 4 sg13g2_nor2_1 3
    sg13g2_sdfrbpq_1 2 sg13g2_nor2b_1 2 sg13g2_a21oi_1 2 sg13g2_xor2_1 1 sg13g2_nor3_1 1
    sg13g2_nand3_1 1 sg13g2_buf_2 1 sg13g2_nor4_1 1 sg13g2_buf_1 1 sg13g2_a221oi_1 1
    sg13g2_xnor2_1 1 sg13g2_or2_1 1 sg13g2_nand3b_1 1 sg13g2_and3_1 1 sg13g2_and2_1 1
}
set ::env(SPARE_TIE_FANOUT) 8
set ::env(SPARE_REACH) 560
set ::env(SPARE_EDGE) 50
# Clusters in the west region and the east strip, none in the lane column
set ::env(SPARE_AREAS) {west_region 3 6 east_strip 1 11}
