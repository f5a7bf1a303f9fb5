# Cell counts of the whole design at each lane width, with clock gating at both levels

COUNT_WIDTHS := 32 64
COUNT_TARGET := 132000
COUNT_OUT = $(BUILD)/count_width

# Synthesis of the lane, vpu_core and the top shell at one width
# The width reaches each level as a parameter of its top, so the RTL defaults stay as they are.
# The shell takes the lanes as plain boxes without their timing view, because no layout exists
# at the other width, and its count leaves the boxes out.
count_synth = $(call stage,count_width/$1,synth_$2,$3 $4 tools/synth.tcl,\
    env DESIGN_TOP=$2 SYNTH_DIR=$(COUNT_OUT)/$1/$2 RTL_FILES="$3" SDC_FILES="$4" BLACKBOXES="$5" EXTRA_LIBS= \
    RTL_PARAMETERS=LANE_WIDTH=$1 $(SYNTH))

# The blank line before endef keeps the last command of one width apart from the first of the
# next when foreach joins them.
define count_width_synth
	$(call count_synth,$1,$(LANE),$(call rtl_files,$(LANE)),$(call sdc_files,$(LANE),func),)
	$(call count_synth,$1,$(CORE),$(core_files),$(CORE_SDC),)
	$(call count_synth,$1,$(TOP),$(call rtl_files,$(TOP)),$(call sdc_files,$(TOP),func),$(LANE) $(CORE))

endef

# Table of the counts, and the counts by unit beside it
.PHONY: count-width
count-width:
	$(foreach width,$(COUNT_WIDTHS),$(call count_width_synth,$(width)))
	@python3 scripts/count_width.py $(COUNT_OUT) --widths $(COUNT_WIDTHS) --lane $(LANE) --core $(CORE) --shell $(TOP) \
	    --lanes 4 --target $(COUNT_TARGET) --units $(COUNT_OUT)/units.txt > $(COUNT_OUT)/counts.txt; \
	status=$$?; cat $(COUNT_OUT)/counts.txt; exit $$status
