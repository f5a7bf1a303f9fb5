# Hand-off to chip integration: IR drop maps and the scan chain lists

.PHONY: ir-maps tap-currents chain-lists check-chains check-chains-bad

CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# IR drop maps
# Both levels at the workload, from the whole sign-off runs, and in scan shift, from ir-shift.
# IR_MAP_RUN names the run in the pictures' titles and file names, and COMMIT the commit where
# the build does not record it.
IR_MAPS ?= $(BUILD)/ir_maps
IR_MAP_RUN ?= latest
IR_MAP_WORKLOADS := workload shift
ir_map_png = runs/ir_$(IR_MAP_RUN)_$1_$2.png
ir_map = mkdir -p $(IR_MAPS); \
    python3 scripts/ir_map.py --build $(BUILD) --level $1 --workload $2 --lef $(SRAM_LEF) $(LANE_LEF) \
    --run "$(IR_MAP_RUN)" --commit "$(COMMIT)" -o $(IR_MAPS)/$1_$2.svg && \
    convert $(IR_MAPS)/$1_$2.svg -colors 64 $(call ir_map_png,$1,$2)

ir-maps:
	@status=0; \
	$(foreach level,$(LANE) $(TOP),$(foreach workload,$(IR_MAP_WORKLOADS),\
	    { $(call ir_map,$(level),$(workload)); } || status=1;)) \
	exit $$status

# Current of each supply tap of the top, at the workload and in shift, as a table for the
# integration notes
tap-currents:
	@python3 scripts/tap_currents.py --build $(BUILD) --level $(TOP) -o $(BUILD)/tap_currents.rst

# Chain lists
# The lists in chains/ are traced from the final DEF of each level. check-chains traces them again
# into the build folder and fails where they differ, so a layout whose chains changed must come
# with new lists (make chain-lists).
CHAIN_DIR := chains
CHAIN_BUILD ?= $(BUILD)/chains
chain_list = python3 scripts/chain_lists.py --level $1 --def $(BUILD)/$1/6_final.def --source $1/6_final.def \
    --lef $(CELL_LEF) $(SRAM_LEF) $(if $(filter $(TOP),$1),$(LANE_LEF) --block $(LANE)=$2/$(LANE).txt) -o $2/$1.txt $3

chain-lists:
	@mkdir -p $(CHAIN_DIR)
	@$(call chain_list,$(LANE),$(CHAIN_DIR))
	@$(call chain_list,$(TOP),$(CHAIN_DIR))

check-chains:
	@mkdir -p $(CHAIN_BUILD); status=0; \
	$(call chain_list,$(LANE),$(CHAIN_BUILD),--check $(CHAIN_DIR)/$(LANE).txt) || status=1; \
	$(call chain_list,$(TOP),$(CHAIN_BUILD),--check $(CHAIN_DIR)/$(TOP).txt) || status=1; \
	exit $$status

# A small lane whose second chain was restitched after its list was written
CHAINS_STALE := tests/cases/chain_list_stale
check-chains-bad:
	@mkdir -p $(CHAIN_BUILD); python3 scripts/chain_lists.py --level $(LANE) --def $(CHAINS_STALE)/lane.def \
	    --source $(LANE)/6_final.def --lef $(CELL_LEF) -o $(CHAIN_BUILD)/stale.txt --check $(CHAINS_STALE)/$(LANE).txt \
	    > $(CHAIN_BUILD)/stale.log 2>&1; status=$$?; cat $(CHAIN_BUILD)/stale.log; \
	if [ $$status -eq 1 ] && grep -q "^chain_lists $(LANE): scan_in\[1\]: flop 0 is flop_d in the list, flop_c in the layout" \
	    $(CHAIN_BUILD)/stale.log; then \
	    echo "check-chains-bad: the stale list failed the check, as it must"; \
	else echo "check-chains-bad: the check did not fail the stale list on its restitched chain"; exit 1; fi
