# Lane flow settings

# Floorplan
set ::env(CORE_UTILIZATION) 0.62
# Width over height of the slab. The top's die is 1.3:1 when four slabs, three channels and the
# supply bus margins stand beside the west region and east strip, which takes a core of about
# 4.0:1 for the lane's area (specification, section Floorplan). The slab still holds two SRAMs side
# by side with about 0.19 mm at each end.
set ::env(CORE_ASPECT) 4.0
set ::env(CORE_MARGIN) 4.8
# The core in whole rows and sites, as wide as the specification's 978,000 um2 for the lane's die
# allows (62.0% full)
set ::env(CORE_WIDTH) 1950.24
set ::env(CORE_HEIGHT) 483.84
# Release 1.3's core, for which the released pin places were written
set ::env(RELEASED_CORE_WIDTH) 1892.64
set ::env(RELEASED_CORE_HEIGHT) 498.96
set ::env(SRAM_GAP) 9.6
set ::env(MACRO_HALO) 4.8

# Scan
set ::env(SCAN_CLOCK_ROOTS) {clk}
set ::env(SCAN_END_ROOTS) {clk}
set ::env(SCAN_MAX_LENGTH) 400

# Placement
set ::env(GPL_KEEP_RESIZE) 1
set ::env(PLACE_DENSITY) 0.70
set ::env(SIGNAL_LAYERS) Metal2-Metal5
set ::env(SETUP_MARGIN) 0.0
set ::env(PORT_BUFFER) sg13g2_buf_2
set ::env(DONT_USE_CELLS) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Clock tree
# The SRAM clocks come about 0.8 ns ahead of the registers' mean, through a buffer of about
# 0.12 ns and a side branch of the tree at about 1 ps a micron. Behind the clock gates the DOUT
# capture flops came about 0.08 ns ahead of the mean. With a target of 0.6 or 0.7 ns some SRAMs
# were clocked only 0.5 ns ahead of them, and the DOUT paths missed by up to 0.14 ns.
set ::env(CTS_MAX_SKEW) 0.25
set ::env(GATE_TREE_BUFFER) sg13g2_buf_4
set ::env(SRAM_CLOCK_EARLY) 0.8
set ::env(SRAM_CLOCK_TRIES) 24
set ::env(CLOCK_ROOT_BUFFER) sg13g2_buf_8
set ::env(SRAM_CLOCK_BUFFER) sg13g2_buf_4
set ::env(SRAM_CLOCK_BUFFER_DELAY) 0.12
set ::env(SRAM_CLOCK_WIRE_DELAY) 0.001
set ::env(HOLD_MARGIN) 0.05

# Global route
set ::env(GRT_ADJUST_METAL2) 0.65
set ::env(GRT_ADJUST_METAL3) 0.5
set ::env(GRT_ADJUST_UPPER) 0.15
set ::env(GRT_SLACK_LIMIT) 0.1
# Load limits are kept with a quarter in hand on the global routes. Extraction read a long net of
# the load unit 18% over its estimate, and sign-off adds 12% to the extracted wires at the slow
# corner.
set ::env(GRT_CAP_MARGIN) 25

# Abstract
# From the clock tree, so that the views carry the lane's clock latency
set ::env(ABSTRACT_SOURCE) 4_cts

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
# Clusters in the band between the SRAM rows, which runs the whole width of the core
set ::env(SPARE_AREAS) {sram_band 6 2}
