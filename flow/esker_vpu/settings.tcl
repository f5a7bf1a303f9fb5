# Top flow settings

# Floorplan
# The utilization counts the west region and the east strip only. The store rotator runs 256 wires
# along the east strip, which may take half of its vertical tracks.
set ::env(CORE_UTILIZATION) 0.68
set ::env(LANE_CHANNEL) 28.0
set ::env(LANE_HALO) 9.6
set ::env(EAST_STRIP_WIRES) 256
set ::env(EAST_STRIP_TRACK_SHARE) 0.5
set ::env(CORE_MARGIN) 10.0

# Scan
# The top's own flops are those behind its two group clock muxes. The slot flop runs on the pad
# clock and stays off the chains.
set ::env(SCAN_CLOCK_ROOTS) {*/u_mux_top_core/u_cell */u_mux_top_fabric/u_cell}
set ::env(SCAN_MAX_LENGTH) 400

# Placement
# Timing-driven placement buffers nets on its own, and those buffers belong to no region, so
# that buffers of the store half would be pushed out of the east strip.
set ::env(GPL_TIMING_DRIVEN) 0
set ::env(PLACE_DENSITY) 0.75
set ::env(SIGNAL_LAYERS) Metal2-Metal5
set ::env(DONT_USE_CELLS) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
