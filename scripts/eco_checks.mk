# Project checks on the ECO's layout and netlists

# Results of the ECO stage, under the same names as the release's top
ECO_LAYOUT := $(ECO)/$(TOP)
ECO_RESULTS := 5_3_capture.odb 5_3_capture.def 5_3_capture.v 5_3_capture.spef 5_3_capture_slow.spef \
    5_3_capture_fast.spef 5_2_route.spef 6_1_fill.odb 6_final.def 6_final.v 6_final.gds scan_chains.txt supply_taps.txt \
    synth/synth.v
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_CHAINS := $(CHAIN_DIR)/$(TOP)_eco.txt

.PHONY: eco-layout eco-tree eco-checks eco-chain-lists eco-power-sources eco-check-power-sources eco-check-floorplan \
    eco-views

eco-layout:
	@missing=$$(for file in $(ECO_RESULTS); do test -s $(ECO_LAYOUT)/$$file || echo $$file; done); \
	test -z "$$missing" || { echo "eco: no $$(echo $$missing) in $(ECO_LAYOUT)"; exit 1; }

# Build folder and sources of the checks
# Most checks run as for the release, in a sub-make whose build folder is $(ECO). Its esker_vpu is
# the ECO's layout, and its vpu_lane and views/vpu_lane are links to the release's lane, which the
# ECO leaves alone. The sub-make runs in a tree of links to this checkout, where rtl, tb, model and
# tests are the patched copies and chains/esker_vpu.txt is the ECO's list, so that the benches
# read the patched sources and check-chains compares with the ECO's list.
ECO_TREE := $(ECO)/tree
ECO_TREE_LINKS := Makefile constraints designs eco flow scripts signoff tools
eco_make = $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(abspath $(ECO))

eco-tree: eco-sources eco-layout
	@mkdir -p $(ECO)/views
	@ln -sfn ../$(LANE) $(ECO)/$(LANE)
	@ln -sfn ../../views/$(LANE) $(ECO)/views/$(LANE)
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/$(CHAIN_DIR)
	@for entry in $(ECO_TREE_LINKS); do ln -s $(CURDIR)/$$entry $(ECO_TREE)/$$entry; done
	@for entry in $(ECO_TREES); do ln -s $(abspath $(ECO_SRC))/$$entry $(ECO_TREE)/$$entry; done
	@ln -s $(CURDIR)/$(CHAIN_DIR)/$(LANE).txt $(ECO_TREE)/$(CHAIN_DIR)/$(LANE).txt
	@ln -s $(CURDIR)/$(ECO_CHAINS) $(ECO_TREE)/$(CHAIN_DIR)/$(TOP).txt

# Checks that run unchanged in the sub-make
ECO_TREE_CHECKS := flat-timing check-stagger check-hold-buffers sims ir-shift check-chains check-views
.PHONY: $(ECO_TREE_CHECKS:%=eco-%)
$(ECO_TREE_CHECKS:%=eco-%): eco-%: eco-tree
	@$(eco_make) $*

# Every check, in the order of the release's, with the views ahead of their check
ECO_CHECKS := eco-check-power-sources eco-check-floorplan eco-flat-timing eco-check-stagger eco-check-hold-buffers \
    eco-sims eco-ir-shift eco-check-chains eco-views eco-check-views
eco-checks:
	@status=0; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "eco-checks: $$check FAILED"; }; \
	done; \
	exit $$status

# Chain list of the ECO's layout
# Its header names the DEF as check-chains does in the sub-make, so that the two compare.
eco-chain-lists: eco-layout
	@python3 scripts/chain_lists.py --level $(TOP) --def $(ECO_LAYOUT)/6_final.def --source $(TOP)/6_final.def \
	    --lef $(CELL_LEF) $(SRAM_LEF) $(LANE_LEF) --block $(LANE)=$(CHAIN_DIR)/$(LANE).txt -o $(ECO_CHAINS)

# Power sources of the ECO's configuration, from the ECO's taps
eco-power-sources: eco-layout
	python3 scripts/power_sources.py $(ECO_LAYOUT)/supply_taps.txt $(ECO_CONFIG)
eco-check-power-sources: eco-layout
	@python3 scripts/power_sources.py --check $(ECO_LAYOUT)/supply_taps.txt $(ECO_CONFIG)

# Floorplan and scan targets on the routed layout
# The ECO has no placed layout of its own, so the check reads the last DEF before the fillers, which
# would count into the utilization and stand in the channels.
eco-check-floorplan: eco-layout
	$(call check_floorplan,$(TOP),$(ECO_LAYOUT)/5_3_capture.def,$(ECO_LAYOUT)/scan_chains.txt $(BUILD)/$(LANE)/scan_chains.txt,\
	    flow/$(TOP)/settings.tcl)

# Hand-off views of a level whose layout is there, without its flow stages
built-views-%:
	$(call view_sdc,$*,func)
	$(call view_sdc,$*,bist)
	$(call view_sdc,$*,shift)
	$(call view_sdc,$*,capture)
	$(call view_gds,$*)
	$(call view_corner,$*,slow)
	$(call view_corner,$*,typ)
	$(call view_corner,$*,fast)
eco-views: eco-tree
	@$(eco_make) built-views-$(TOP)
