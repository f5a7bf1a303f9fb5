# Functional ECO on the routed top of a release
#
# The release's RTL, tests and scripts stay as they are, so that the build above makes the ECO's
# start. The ECO's changes are patches in eco/, applied in name order to a copy of the sources in
# the build folder, and everything after that reads the copy. eco/change.mk names the changed
# module and lists the registers whose next state the patch changes. With no patch in eco/ there is
# no ECO, and its targets stop.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_DESIGN := $(ECO)/$(TOP)_eco.json
eco_tree_files = $(shell find $(ECO_TREES) -type f | sort)
-include eco/change.mk
eco_pending = @test -n "$(ECO_PATCHES)" || { echo "$@: eco/ holds no pending change"; exit 1; }

.PHONY: eco-sources eco-synth

# Patched sources, and a design description that names them
eco-sources:
	$(eco_pending)
	$(call stage,eco,sources,$(eco_tree_files) $(ECO_PATCHES) designs/$(TOP).json scripts/eco_design.py,\
	    sh -c "rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_TREES) $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do echo \$$patch; patch -p1 -d $(ECO_SRC) < \$$patch || exit 1; done && \
	    python3 scripts/eco_design.py designs/$(TOP).json $(ECO_SRC) $(ECO_DESIGN)")

# Synthesis of the patched RTL, with the release's script and constraints
eco_rtl_files = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call rtl_files,$(TOP)))
eco_core_files = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(core_files))
eco-synth: eco-sources views-$(LANE)
	$(call stage,eco,synth_core,$(eco_core_files) $(CORE_SDC) tools/synth.tcl,\
	    env DESIGN_TOP=$(CORE) SYNTH_DIR=$(ECO)/synth_core RTL_FILES="$(eco_core_files)" \
	    SDC_FILES=$(CORE_SDC) BLACKBOXES= EXTRA_LIBS= $(SYNTH))
	$(call stage,eco,synth_shell,$(eco_rtl_files) $(call sdc_files,$(TOP),func) tools/synth.tcl $(call lane_lib,slow),\
	    env DESIGN_TOP=$(TOP) SYNTH_DIR=$(ECO)/synth_shell RTL_FILES="$(eco_rtl_files)" \
	    SDC_FILES="$(call sdc_files,$(TOP),func)" BLACKBOXES="$(LANE) $(CORE)" EXTRA_LIBS=$(call lane_lib,slow) $(SYNTH))
	$(call stage,eco,synth,$(ECO)/synth_shell/synth.v $(ECO)/synth_core/synth.v $(ECO_SRC)/rtl/$(CORE).sv scripts/join_netlists.py,\
	    python3 scripts/join_netlists.py $(ECO)/synth_shell/synth.v $(ECO)/synth_core/synth.v \
	    $(CORE) $(ECO_SRC)/rtl/$(CORE).sv $(ECO)/synth/synth.v)

# The ECO's layout
# eco_cones.py writes the edit script from the two syntheses and the start's netlist, and the ECO
# stage applies it to the routed top of the release. Fill, the final DEF and the GDS follow as in
# the flow.
ECO_TOP := $(ECO)/$(TOP)
ECO_REGISTERS ?= eco/change.registers
eco_env = $(call tree_env,$(TOP)) RESULTS=$(ECO_TOP)

.PHONY: eco eco-route
eco-route: eco-synth fill-$(TOP)
	$(call stage,eco/$(TOP),cones,$(BUILD)/$(TOP)/synth/synth.v $(ECO)/synth/synth.v $(BUILD)/$(TOP)/6_final.v \
	    $(ECO_REGISTERS) scripts/eco_cones.py,\
	    python3 scripts/eco_cones.py --old $(BUILD)/$(TOP)/synth/synth.v --new $(ECO)/synth/synth.v \
	    --layout $(BUILD)/$(TOP)/6_final.v --module $(ECO_MODULE) --path $(ECO_PATH) --registers $(ECO_REGISTERS) \
	    -o $(ECO_TOP)/eco_edits.tcl)
	$(call stage,eco/$(TOP),route,$(BUILD)/$(TOP)/6_1_fill.odb $(ECO_TOP)/eco_edits.tcl flow/eco.tcl flow/extraction.tcl \
	    flow/repair.tcl $(call tree_inputs,$(TOP)),\
	    $(eco_env) START_DB=$(BUILD)/$(TOP)/6_1_fill.odb EDITS=$(ECO_TOP)/eco_edits.tcl $(PNR) flow/eco.tcl)
	@cat $(ECO_TOP)/reports/eco_judge.rpt
	@grep -q "^judge: pass" $(ECO_TOP)/reports/eco_judge.rpt || \
	    { echo "eco: the routed ECO has violations, open or unrouted nets, or negative slack"; exit 1; }

# Fill, the final DEF and the GDS, and the files that the checks read beside them
eco: eco-route gds-$(LANE)
	$(call stage,eco/$(TOP),fill,$(ECO_TOP)/5_3_capture.odb flow/fill.tcl flow/spares.tcl flow/$(TOP)/settings.tcl,\
	    $(call pnr_env,$(TOP),) RESULTS=$(ECO_TOP) ROUTED=5_3_capture $(PNR) flow/fill.tcl)
	$(call stage,eco/$(TOP),gds,$(ECO_TOP)/6_final.def flow/gds.py $(LANE_GDS) $(LANE_LEF),\
	    env LEVEL=$(TOP) RESULTS=$(ECO_TOP) LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) klayout -zz -r flow/gds.py)
	$(call stage,eco/$(TOP),files,$(BUILD)/$(TOP)/scan_chains.txt $(ECO_TOP)/eco_chain.txt $(BUILD)/$(TOP)/supply_taps.txt \
	    $(ECO)/synth/synth.v $(ECO_TOP)/5_3_capture.spef scripts/eco_chains.py,\
	    sh -c "python3 scripts/eco_chains.py $(BUILD)/$(TOP)/scan_chains.txt $(ECO_TOP)/eco_chain.txt $(ECO_TOP)/scan_chains.txt && \
	    cp $(BUILD)/$(TOP)/supply_taps.txt $(ECO_TOP)/ && mkdir -p $(ECO_TOP)/synth && cp $(ECO)/synth/synth.v $(ECO_TOP)/synth/ && \
	    cp $(ECO_TOP)/5_3_capture.spef $(ECO_TOP)/5_2_route.spef")

# Equivalence of the ECO's final netlist with the patched RTL
.PHONY: eco-equiv
eco-equiv: eco
	$(call stage,eco/$(TOP),equiv,$(ECO_TOP)/6_final.v $(ECO)/synth/synth.v $(eco_rtl_files) $(EQUIV_SCRIPT),\
	    env LEVEL=$(TOP) NETLIST=$(ECO_TOP)/6_final.v SYNTH_DIR="$(ECO)/synth_shell $(ECO)/synth_core" OUT=$(ECO_TOP)/equiv \
	    RTL_FILES="$(eco_rtl_files)" LIB_FILES="$(CELL_LIB_slow)" BLACKBOXES="$(LANE)" CLOCKS="$(EQUIV_CLOCKS_$(TOP))" \
	    CONSTANTS=scan_en REMOVED_PORTS=scan_out $(EQUIV))
	@tail -1 $(ECO_TOP)/logs/equiv.log

# The ECO's start
# The release's RTL, tests and scripts are unchanged, so the build must give the release's final
# DEFs (eco/start.sha256), on which the ECO and its frozen check stand.
.PHONY: eco-check-start
eco-check-start: gds-$(LANE) gds-$(TOP)
	@test -s eco/start.sha256 || { echo "eco-check-start: eco/ holds no start"; exit 1; }
	@cd $(BUILD) && grep -v "^#" $(CURDIR)/eco/start.sha256 | sha256sum --check --strict - || \
	    { echo "eco-check-start: the build's final DEFs differ from the release's"; exit 1; }

# Picture of the ECO's layout, as make pictures draws the levels
runs/final_$(TOP)_eco.png: $(ECO_TOP)/6_final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) RESULTS=$(ECO_TOP) STAGE=6_final LANE_LEF=$(LANE_LEF) openroad -no_splash -exit flow/picture.tcl
	convert $(ECO_TOP)/6_final.png -colors 64 $@
