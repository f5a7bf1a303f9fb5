# Synthesis of one level with gatesyn

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first, because the first library sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Cells left to the layout or barred
# Scan flops are swapped in after the floorplan, delay cells belong to the delay lines and hold
# repair, and latches, three-state drivers and the plain clock gate have no place here.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Design rules
# Registers keep their names, polarity and duplicates so that the sign-off register match holds.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Sources
set blackboxes {}
foreach module $::env(BLACKBOXES) {
    lappend blackboxes -blackbox $module
}

# Parameters of the top, as NAME=VALUE words, when a run must differ from the RTL defaults
set parameters {}
if {[info exists ::env(RTL_PARAMETERS)]} {
    foreach parameter $::env(RTL_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$parameters {*}$::env(RTL_FILES)

# Constant outputs
# Each gets a tie cell of its own, which the scan stitching replaces on the chain outputs.
set_tie_cells -per_port

# Hierarchy
# Units and wrappers stay as modules, so that the SDC can name the clock muxes and each unit
# gets its own cell count.
set_keep_hierarchy {vpu_* lane_*}

# Constraints
foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir /opt/signoff $sdc
}

# Clock gates, delay lines and clock muxes
# Wrapper cells stay as written, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -quiet {u_cell*}]

# Clock gates
# Enables of eight bits or more go through the kit's gate with its test enable. IHP's fanout limit
# of 8 binds the clock tree's leaves, so a gate of eight registers or more stands where a leaf
# buffer would, and a smaller set would only add a sink to the tree above and keeps its
# multiplexers. The count does not depend on the lane width.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# Build
synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv
write_hints $out/hints
