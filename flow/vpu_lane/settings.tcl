# Lane flow settings

# Floorplan
set ::env(CORE_UTILIZATION) 0.62
# Width over height of the slab, 2.20 mm by 0.50 mm in the plan
set ::env(CORE_ASPECT) 4.4
set ::env(CORE_MARGIN) 4.8
set ::env(SRAM_GAP) 9.6
set ::env(MACRO_HALO) 4.8

# Scan
set ::env(SCAN_CLOCK_ROOTS) {clk}
set ::env(SCAN_MAX_LENGTH) 400

# Placement
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(PLACE_DENSITY) 0.70
set ::env(SIGNAL_LAYERS) Metal2-Metal5
set ::env(DONT_USE_CELLS) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Abstract
set ::env(ABSTRACT_SOURCE) 3_place
