# Layout checks of the scan stagger and the hold buffers, and the cases that must fail them

CHECKS ?= $(BUILD)/checks

.PHONY: stagger-arrivals check-stagger check-stagger-bad check-stagger-long-high check-stagger-scan-en-bad check-hold-buffers \
    check-hold-buffers-bad

# Latest layout of a level
# Parasitics are extracted from detailed route on, and estimated from the global route or the
# placement before that.
latest_db = $(firstword $(wildcard $(addprefix $(BUILD)/$1/,6_1_fill.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb)))
latest_wires = $(if $(filter %/6_1_fill.odb %/5_3_capture.odb %/5_2_route.odb,$1),$(lastword $(wildcard $(dir $1)5_2_route.spef $(dir $1)5_3_capture.spef)),$(if \
    $(filter %/5_1_grt.odb,$1),global_routing,placement))

# Clock arrivals of a level in a test mode
# The lanes are copies of one hardened block, so one lane run serves all four.
corner_libs = $(CELL_LIB_$2) $(SRAM_LIB_$2) $(if $(filter $(TOP),$1),$(call lane_lib,$2))
stagger_clock_$(LANE) := clk
stagger_clock_$(TOP) := scan_clk
stagger_arrivals = mkdir -p $(CHECKS)/stagger; \
    db=$(call latest_db,$1); test -n "$$db" || { echo "check-stagger: no clock tree of $1 under $(BUILD)"; exit 2; }; \
    env LEVEL=$1 MODE=$2 CLOCK_PORT=$(stagger_clock_$1) DB=$$db PARASITICS=$(call latest_wires,$(call latest_db,$1)) \
    LIBS_slow="$(call corner_libs,$1,slow)" LIBS_typ="$(call corner_libs,$1,typ)" LIBS_fast="$(call corner_libs,$1,fast)" \
    SDC_FILES="$3" OUT=$(CHECKS)/stagger/$4.txt \
    $(PNR) scripts/stagger_arrivals.tcl > $(CHECKS)/stagger/$4.log 2>&1 || \
    { tail -5 $(CHECKS)/stagger/$4.log; exit 2; }
stagger_check = python3 scripts/check_stagger.py --top-shift $(CHECKS)/stagger/$1.txt \
    --top-capture $(CHECKS)/stagger/$(or $2,$(TOP)_capture).txt --lane-shift $(CHECKS)/stagger/$(LANE)_shift.txt \
    --lane-capture $(CHECKS)/stagger/$(LANE)_capture.txt --report $(CHECKS)/stagger/$(or $2,$1).rpt

stagger-arrivals:
	@$(call stagger_arrivals,$(LANE),shift,$(call sdc_files,$(LANE),shift),$(LANE)_shift)
	@$(call stagger_arrivals,$(LANE),capture,$(call sdc_files,$(LANE),capture),$(LANE)_capture)
	@$(call stagger_arrivals,$(TOP),shift,$(call sdc_files,$(TOP),shift),$(TOP)_shift)
	@$(call stagger_arrivals,$(TOP),capture,$(call sdc_files,$(TOP),capture),$(TOP)_capture)

check-stagger: stagger-arrivals
	@$(call stagger_check,$(TOP)_shift)

# The top in shift with scan_en held low, which bypasses the delay lines, so the gaps must fail
STAGGER_BAD_SDC := constraints/$(TOP)/test_clocks.sdc tests/cases/stagger_bypassed/shift.sdc constraints/$(TOP)/test_ports.sdc
check-stagger-bad: stagger-arrivals
	@$(call stagger_arrivals,$(TOP),shift,$(STAGGER_BAD_SDC),$(TOP)_bypassed)
	@$(call stagger_check,$(TOP)_bypassed) > $(CHECKS)/stagger/bypassed.log; status=$$?; \
	grep "^check_stagger" $(CHECKS)/stagger/bypassed.log; \
	if [ $$status -eq 1 ] && grep -q "^check_stagger: MISS gap .* at the slow corner" $(CHECKS)/stagger/bypassed.log; then \
	    echo "check-stagger-bad: the bypassed delay lines failed the gaps, as they must"; \
	else echo "check-stagger-bad: the check did not fail the bypassed delay lines on their gaps"; exit 1; fi

# The top in shift with scan_clk high for 15 ns of its period, which moves only the falling edges, so
# the gaps must fail on a falling edge and on no pair of rising edges
STAGGER_LONG_HIGH_SDC := constraints/$(TOP)/test_clocks.sdc tests/cases/stagger_long_high/duty.sdc \
    constraints/$(TOP)/shift.sdc constraints/$(TOP)/test_ports.sdc
check-stagger-long-high: stagger-arrivals
	@$(call stagger_arrivals,$(TOP),shift,$(STAGGER_LONG_HIGH_SDC),$(TOP)_long_high)
	@$(call stagger_check,$(TOP)_long_high) > $(CHECKS)/stagger/long_high.log; status=$$?; \
	grep "^check_stagger" $(CHECKS)/stagger/long_high.log; \
	if [ $$status -eq 1 ] && grep -q "^check_stagger: MISS gap .* fall of pulse .* at the slow corner" $(CHECKS)/stagger/long_high.log \
	    && ! grep -q "^check_stagger: MISS gap \S* rise of pulse \S* to \S* rise " $(CHECKS)/stagger/long_high.log; then \
	    echo "check-stagger-long-high: the long high time failed the gaps on a falling edge, as it must"; \
	else echo "check-stagger-long-high: the check did not fail the long high time on a falling edge alone"; exit 1; fi

# The top in capture with a scan_clk period of 5 ns, which shortens the idle period before the capture
# pulse below the lanes' scan_en arrivals at the slow corner, so scan_en must miss there and nothing else
STAGGER_SHORT_IDLE_SDC := constraints/$(TOP)/test_clocks.sdc tests/cases/scan_en_short_idle/period.sdc \
    constraints/$(TOP)/capture.sdc constraints/$(TOP)/test_ports.sdc
check-stagger-scan-en-bad: stagger-arrivals
	@$(call stagger_arrivals,$(TOP),capture,$(STAGGER_SHORT_IDLE_SDC),$(TOP)_short_idle)
	@$(call stagger_check,$(TOP)_shift,$(TOP)_short_idle) > $(CHECKS)/stagger/short_idle.log; status=$$?; \
	grep "^check_stagger" $(CHECKS)/stagger/short_idle.log; \
	if [ $$status -eq 1 ] && grep -q "^check_stagger: MISS scan_en before capture: .* at the slow corner" $(CHECKS)/stagger/short_idle.log \
	    && ! grep "^check_stagger: MISS" $(CHECKS)/stagger/short_idle.log | grep -qv "^check_stagger: MISS scan_en "; then \
	    echo "check-stagger-scan-en-bad: the short idle period failed the scan_en arrivals before capture, as it must"; \
	else echo "check-stagger-scan-en-bad: the check did not fail the short idle period on the scan_en arrivals alone"; exit 1; fi

# Hold buffers of each level's latest netlist, by the repair's name prefix
latest_netlist = $(firstword $(wildcard $(addprefix $(BUILD)/$1/,6_final.v 5_2_route.v 5_1_grt.v 4_cts.v 3_place.v)))
hold_buffers = python3 scripts/check_hold_buffers.py --level $1 --netlist $2 --before $(BUILD)/$1/synth/synth.v \
    --cells $(CELL_LIB_slow) --macros $(SRAM_LIB_slow) $(if $(filter $(TOP),$1),$(call lane_lib,slow))
check-hold-buffers:
	@status=0; \
	$(call hold_buffers,$(LANE),$(or $(call latest_netlist,$(LANE)),$(BUILD)/$(LANE)/6_final.v)) || status=1; \
	$(call hold_buffers,$(TOP),$(or $(call latest_netlist,$(TOP)),$(BUILD)/$(TOP)/6_final.v)) || status=1; \
	exit $$status

# A small netlist whose hold buffer takes 3.3% of its cell area
check-hold-buffers-bad:
	@mkdir -p $(CHECKS); python3 scripts/check_hold_buffers.py --level hold_heavy --netlist tests/cases/hold_heavy/netlist.v \
	    --cells $(CELL_LIB_slow) > $(CHECKS)/hold_heavy.log 2>&1; status=$$?; cat $(CHECKS)/hold_heavy.log; \
	if [ $$status -eq 1 ] && grep -q "^check_hold_buffers hold_heavy: .* FAIL" $(CHECKS)/hold_heavy.log; then \
	    echo "check-hold-buffers-bad: the netlist failed the check, as it must"; \
	else echo "check-hold-buffers-bad: the check did not fail the netlist on its hold buffers"; exit 1; fi

# Surviving mutants that no port can see
# Each case holds a mutant of sign-off's draw as a patch, and the target proves the mutated module
# equal to the RTL from reset. The load unit is proved with every input free. The lane's march
# controller is proved inside a harness that holds the top's guarantee (no table write and no
# micro-op while a march runs), which check-march-guard checks on every run of the testbench.
mutant_proof = mkdir -p $(CHECKS)/mutants; \
    env MODULE=$1 RTL=$2 PATCH=$3 SOURCES="$5" LIB_FILES=$(CELL_LIB_slow) CLOCKS=clk RESET=rst_n=0 OUT=$(CHECKS)/mutants/$4 \
    $(MUTANT_EQUIV) > $(CHECKS)/mutants/$4.log 2>&1; status=$$?; grep "^mutant_equiv" $(CHECKS)/mutants/$4.log
BIST_HOLD_CASE := tests/cases/mutant_bist_hold
.PHONY: prove-mutants prove-mutants-bad
prove-mutants: check-march-guard
	@$(call mutant_proof,vpu_lsu_load,rtl/vpu_lsu_load.sv,tests/cases/mutant_load_done/cons_active_stuck.patch,load_done); \
	if [ $$status -eq 0 ]; then echo "prove-mutants: load_done proved"; \
	else echo "prove-mutants: load_done not proved, log in $(CHECKS)/mutants/load_done.log"; exit 1; fi
	@$(call mutant_proof,guarded_mbist,rtl/lane/lane_mbist.sv,$(BIST_HOLD_CASE)/hold_released.patch,bist_hold,\
	    $(BIST_HOLD_CASE)/guarded_mbist.sv); \
	if [ $$status -eq 0 ]; then echo "prove-mutants: bist_hold proved under the top's guarantee"; \
	else echo "prove-mutants: bist_hold not proved, log in $(CHECKS)/mutants/bist_hold.log"; exit 1; fi

# A mutant of the same term that ends a load without its last pop, and the march controller's
# mutant in a lane with no guarantee from the top, which the proof must both refute
prove-mutants-bad:
	@$(call mutant_proof,vpu_lsu_load,rtl/vpu_lsu_load.sv,tests/cases/mutant_load_no_pop/pop_stuck.patch,load_no_pop); \
	if [ $$status -eq 1 ] && grep -q "^mutant_equiv .* changes an output" $(CHECKS)/mutants/load_no_pop.log; then \
	    echo "prove-mutants-bad: the proof refuted the load mutant, as it must"; \
	else echo "prove-mutants-bad: the proof did not refute the load mutant"; exit 1; fi
	@$(call mutant_proof,unguarded_mbist,rtl/lane/lane_mbist.sv,$(BIST_HOLD_CASE)/hold_released.patch,bist_hold_unguarded,\
	    $(BIST_HOLD_CASE)/guarded_mbist.sv tests/cases/mutant_bist_hold_unguarded/unguarded_mbist.sv); \
	if [ $$status -eq 1 ] && grep -q "^mutant_equiv .* changes an output" $(CHECKS)/mutants/bist_hold_unguarded.log; then \
	    echo "prove-mutants-bad: the proof refuted the hold mutant in the lane alone, as it must"; \
	else echo "prove-mutants-bad: the proof did not refute the hold mutant in the lane alone"; exit 1; fi

# Area that placement adds to the top's regions, by repair and by buffer tree (a report)
.PHONY: placement-growth
placement-growth: place-$(TOP)
	@mkdir -p $(BUILD)/$(TOP)/reports
	@for stage in 2_pdn 3_place; do \
	    env ODB=$(BUILD)/$(TOP)/$$stage.odb OUT=$(BUILD)/$(TOP)/reports/$$stage.cells $(PNR) scripts/placement_dump.tcl \
	        > $(BUILD)/$(TOP)/reports/$$stage.cells.log 2>&1 || { tail -5 $(BUILD)/$(TOP)/reports/$$stage.cells.log; exit 1; }; \
	done
	@python3 scripts/placement_growth.py $(BUILD)/$(TOP)/reports/2_pdn.cells $(BUILD)/$(TOP)/reports/3_place.cells \
	    | tee $(BUILD)/$(TOP)/reports/placement_growth.rpt

# Store-wait invariant behind top mutant 95
# The first four cycles from reset are checked with every assertion, then the induction step of
# each assertion goes to its own solver call, three at a time. An assertion whose call times out
# counts as not proved. The release's 32-bit lanes are the default, and STORE_WAIT_WIDTH=64 proves
# the other width.
STORE_WAIT_SBY := tests/formal/store_wait/store_wait.sby
STORE_WAIT_OUT = $(CHECKS)/store_wait
STORE_WAIT_WIDTH ?= 32
STORE_WAIT_PROOF = $(STORE_WAIT_OUT)/proof$(STORE_WAIT_WIDTH)
STORE_WAIT_PROPERTY := store_wait_proof\.v:33\.
.PHONY: prove-store-wait prove-store-wait-bad
prove-store-wait:
	@mkdir -p $(STORE_WAIT_OUT)
	@sby -f $(STORE_WAIT_SBY) proof$(STORE_WAIT_WIDTH) -d $(STORE_WAIT_PROOF) > $(STORE_WAIT_PROOF).log 2>&1; status=$$?; \
	tail -n 1 $(STORE_WAIT_PROOF).log; \
	if [ $$status -ne 0 ]; then echo "prove-store-wait: the first cycles from reset fail, log in $(STORE_WAIT_PROOF).log"; exit 1; fi
	@python3 scripts/induct_each.py $(STORE_WAIT_PROOF)/model/design_smt2.smt2 --jobs 3 --timeout 900 \
	    --wire harness.lemma > $(STORE_WAIT_PROOF)_step.log 2>&1; status=$$?; \
	grep -v " inductive, " $(STORE_WAIT_PROOF)_step.log | cut -c 1-240; \
	if [ $$status -eq 0 ]; then echo "prove-store-wait: proved at $(STORE_WAIT_WIDTH)-bit lanes, no store meets an open unit-stride load in the third or fourth place"; \
	else echo "prove-store-wait: not proved at $(STORE_WAIT_WIDTH)-bit lanes, log in $(STORE_WAIT_PROOF)_step.log"; exit 1; fi

# The same proof from the second place must fail in both halves: a trace from reset reaches a store
# behind two open unit-stride loads, and the step of the property fails.
prove-store-wait-bad:
	@mkdir -p $(STORE_WAIT_OUT)
	@sby -f $(STORE_WAIT_SBY) place1 -d $(STORE_WAIT_OUT)/place1 > $(STORE_WAIT_OUT)/place1.log 2>&1; \
	grep "failed assertion" $(STORE_WAIT_OUT)/place1.log | cut -c 1-240; \
	if grep -q "failed assertion .*$(STORE_WAIT_PROPERTY)" $(STORE_WAIT_OUT)/place1.log && grep -q "DONE (FAIL" $(STORE_WAIT_OUT)/place1.log; \
	then echo "prove-store-wait-bad: a store meets an open unit-stride load in the second place from reset, as it must"; \
	else echo "prove-store-wait-bad: no trace from reset reached the second place, log in $(STORE_WAIT_OUT)/place1.log"; exit 1; fi
	@python3 scripts/induct_each.py $(STORE_WAIT_OUT)/place1/model/design_smt2.smt2 --match '$(STORE_WAIT_PROPERTY)' \
	    --timeout 900 > $(STORE_WAIT_OUT)/place1_step.log 2>&1; status=$$?; \
	head -n 1 $(STORE_WAIT_OUT)/place1_step.log | cut -c 1-240; \
	if [ $$status -eq 1 ] && grep -q "FAILS the step" $(STORE_WAIT_OUT)/place1_step.log; then \
	    echo "prove-store-wait-bad: the step of the second-place property fails, as it must"; \
	else echo "prove-store-wait-bad: the step of the second-place property did not fail, log in $(STORE_WAIT_OUT)/place1_step.log"; exit 1; fi
