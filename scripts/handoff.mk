# Hand-off to chip integration

.PHONY: ir-maps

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
