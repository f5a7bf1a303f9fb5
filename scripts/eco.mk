# Functional ECO on the routed top of release 1.2: the march table's read-back
#
# The release's RTL, tests and scripts stay as they are, so that the build above makes the ECO's
# start. The ECO's changes are patches in eco/, applied in name order to a copy of the sources in
# the build folder, and everything after that reads the copy.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_DESIGN := $(ECO)/$(TOP)_eco.json
eco_tree_files = $(shell find $(ECO_TREES) -type f | sort)

.PHONY: eco-sources eco-synth

# Patched sources, and a design description that names them
eco-sources:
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
