# Static IR drop of scan shift over both levels, and the case that must fail it

IR_SHIFT ?= $(BUILD)/ir_shift
SIMS ?= $(BUILD)/sims

.PHONY: ir-shift ir-shift-bad ir-shift-short-taps

# Corner
# The typical corner, as in sign-off's own IR check, so that the two figures compare. Its
# supply is the base of the percentages.
IR_SHIFT_CORNER := typ
IR_SHIFT_SUPPLY := 1.2
IR_SHIFT_LIMIT := 2.0

# Steps with their logs and times
timed_step = mkdir -p $(IR_SHIFT)/logs; \
    if /usr/bin/time -f "ir-shift $1: %e s, %M kB peak" -o $(IR_SHIFT)/logs/$1.time $2 > $(IR_SHIFT)/logs/$1.log 2>&1; then \
        cat $(IR_SHIFT)/logs/$1.time; \
    else tail -n 20 $(IR_SHIFT)/logs/$1.log; cat $(IR_SHIFT)/logs/$1.time; false; fi

# Shift activity
# Both benches run on the final netlists of the layouts below. A dump that is older than its
# netlist or chain list is made again.
IR_LANE_VCD := $(SIMS)/scan_lane/shift.vcd
IR_TOP_VCD := $(SIMS)/scan_top/shift.vcd
ir_shift_sim = $(MAKE) --no-print-directory -f Makefile $(if $(filter scripts/sims.mk,$(MAKEFILE_LIST)),,-f scripts/sims.mk) \
    BUILD=$(BUILD) SIMS=$(SIMS) LANE_NETLIST=$(BUILD)/$(LANE)/6_final.v TOP_NETLIST=$(BUILD)/$(TOP)/6_final.v ACTIVITY=1 $1

$(IR_LANE_VCD): $(BUILD)/$(LANE)/6_final.v $(BUILD)/$(LANE)/scan_chains.txt tests/scan/scan_tb.sv
	@rm -f $@
	@$(call timed_step,sim_lane,$(call ir_shift_sim,sim-scan-lane)) || { rm -f $@; exit 1; }
	@test -s $@ || { echo "ir-shift: the lane bench wrote no $@"; exit 1; }

$(IR_TOP_VCD): $(BUILD)/$(TOP)/6_final.v $(BUILD)/$(LANE)/6_final.v $(BUILD)/$(TOP)/scan_chains.txt \
    $(BUILD)/$(LANE)/scan_chains.txt tests/scan/scan_tb.sv
	@rm -f $@
	@$(call timed_step,sim_top,$(call ir_shift_sim,sim-scan-top)) || { rm -f $@; exit 1; }
	@test -s $@ || { echo "ir-shift: the top bench wrote no $@"; exit 1; }

# Analysis of one level
# ir_shift_run NAME, LEVEL, DUMP, SCOPE, TAPS, BLOCK REPORTS
ir_shift_inputs = $(BUILD)/$1/6_1_fill.odb $(BUILD)/$1/5_2_route.spef $(call sdc_files,$1,shift) scripts/ir_shift.tcl
ir_shift_run = rm -f $(IR_SHIFT)/$1.rpt; $(call timed_step,$1,env LEVEL=$2 DB=$(BUILD)/$2/6_1_fill.odb SPEF=$(BUILD)/$2/5_2_route.spef \
    LIB_FILES="$(call level_libs,$2,$(IR_SHIFT_CORNER))" SDC_FILES="$(call sdc_files,$2,shift)" \
    CORNER=$(IR_SHIFT_CORNER) SUPPLY=$(IR_SHIFT_SUPPLY) VCD=$3 SCOPE=$4 TAPS=$5 BLOCK_MASTER=$(LANE) BLOCK_REPORTS="$6" \
    REPORT=$(IR_SHIFT)/$1.rpt $(PNR) scripts/ir_shift.tcl)

# The lane alone, fed at its TopMetal1 pins
# Its bench shifts on every pulse of the scan clock, three times as often as a lane in the unit.
$(IR_SHIFT)/$(LANE).rpt: $(IR_LANE_VCD) $(call ir_shift_inputs,$(LANE))
	@$(call ir_shift_run,$(LANE),$(LANE),$(IR_LANE_VCD),scan_tb/dut)

# Each lane with its activity in the unit's shift, for its power at the top
IR_LANES := u_lane0 u_lane1 u_lane2 u_lane3
$(IR_LANES:%=$(IR_SHIFT)/%.rpt): $(IR_SHIFT)/%.rpt: $(IR_TOP_VCD) $(call ir_shift_inputs,$(LANE))
	@$(call ir_shift_run,$*,$(LANE),$(IR_TOP_VCD),scan_tb/dut/$*)

# The top, fed at its supply taps, with each lane drawing its own power through its pins
$(IR_SHIFT)/$(TOP).rpt: $(IR_TOP_VCD) $(call ir_shift_inputs,$(TOP)) $(BUILD)/$(TOP)/supply_taps.txt \
    $(call lane_lib,$(IR_SHIFT_CORNER)) $(IR_LANES:%=$(IR_SHIFT)/%.rpt)
	@$(call ir_shift_run,$(TOP),$(TOP),$(IR_TOP_VCD),scan_tb/dut,$(BUILD)/$(TOP)/supply_taps.txt,\
	    $(foreach lane,$(IR_LANES),$(lane) $(IR_SHIFT)/$(lane).rpt))

ir_shift_check = python3 scripts/check_ir_shift.py --lane $1 --top $2 --limit $(IR_SHIFT_LIMIT)

# Each analysis spends most of its time reading its dump on one thread, so the lane's five go side
# by side.
ir-shift: $(IR_LANE_VCD) $(IR_TOP_VCD)
	@$(MAKE) --no-print-directory -j 5 $(IR_SHIFT)/$(LANE).rpt $(IR_LANES:%=$(IR_SHIFT)/%.rpt)
	@$(MAKE) --no-print-directory $(IR_SHIFT)/$(TOP).rpt
	@$(call ir_shift_check,$(IR_SHIFT)/$(LANE).rpt,$(IR_SHIFT)/$(TOP).rpt)

# Two typed reports, each level under the limit, whose VDD drops add up to more, with the taps
# feeding what the top draws
IR_SHIFT_HEAVY := tests/cases/ir_shift_heavy
ir-shift-bad:
	@mkdir -p $(IR_SHIFT); \
	$(call ir_shift_check,$(IR_SHIFT_HEAVY)/$(LANE).rpt,$(IR_SHIFT_HEAVY)/$(TOP).rpt) > $(IR_SHIFT)/heavy.log; \
	status=$$?; cat $(IR_SHIFT)/heavy.log; \
	if [ $$status -eq 1 ] && grep -q "^check_ir_shift VDD: .* FAIL$$" $(IR_SHIFT)/heavy.log && \
	    grep -q "^check_ir_shift VSS: .* pass$$" $(IR_SHIFT)/heavy.log && \
	    [ $$(grep -c "^check_ir_shift V[DS][DS] taps: .* pass$$" $(IR_SHIFT)/heavy.log) -eq 2 ]; then \
	    echo "ir-shift-bad: the heavy reports failed the check on VDD, as they must"; \
	else echo "ir-shift-bad: the check did not fail the heavy reports on VDD alone"; exit 1; fi

# A top whose taps feed half of what its power draws, with both drops passing
IR_SHIFT_SHORT_TAPS := tests/cases/ir_shift_short_taps
ir-shift-short-taps:
	@mkdir -p $(IR_SHIFT); \
	$(call ir_shift_check,$(IR_SHIFT_SHORT_TAPS)/$(LANE).rpt,$(IR_SHIFT_SHORT_TAPS)/$(TOP).rpt) > $(IR_SHIFT)/short_taps.log; \
	status=$$?; cat $(IR_SHIFT)/short_taps.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c "^check_ir_shift V[DS][DS] taps: .* FAIL$$" $(IR_SHIFT)/short_taps.log) -eq 2 ] && \
	    [ $$(grep -c "^check_ir_shift V[DS][DS]: .* pass$$" $(IR_SHIFT)/short_taps.log) -eq 2 ]; then \
	    echo "ir-shift-short-taps: the short tap currents failed the check on both rails, as they must"; \
	else echo "ir-shift-short-taps: the check did not fail the tap currents alone"; exit 1; fi
