# Scan, reset and BIST simulations of the netlists, and the cases that must fail them

include tools/sims.mk

SIMS ?= $(BUILD)/sims
SEED ?= 1
LANE ?= vpu_lane
TOP ?= esker_vpu
SCAN_CHAINS_TOP := 27
SCAN_CHAINS_LANE := 10

# Pulse of a shift bit on which each group shifts at the top: lanes 0 and 2 in slot A, lanes 1 and 3
# in slot B, the top in slot C
SCAN_SLOT_TOP := 2
SCAN_SLOT_LANES := 0 1 0 1

.PHONY: sims sim-cases sim-scan sim-scan-lane sim-scan-top sim-reset sim-reset-rtl sim-reset-synth sim-bist \
    sim-case-scan-broken-chain sim-case-reset-unknown-valid sim-case-bist-stuck-cell

# Models
# FUNCTIONAL is the SRAM model's own switch for its behaviour without timing checks.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_GATE) $(call sim_define,FUNCTIONAL) \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Netlists
# The lane's final netlist, and the top's latest by stage. Each chain list must belong to the
# same placement as its netlist, or the bench generation stops.
LANE_NETLIST ?= $(BUILD)/$(LANE)/6_final.v
TOP_NETLIST ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_2_route 6_final,$(BUILD)/$(TOP)/$(stage).v)))
LANE_CHAINS ?= $(BUILD)/$(LANE)/scan_chains.txt
TOP_CHAINS ?= $(BUILD)/$(TOP)/scan_chains.txt

# Bench result
# A run passes on a clean exit with the bench's PASS line, and a bad case only when the bench ran
# to its end, failed, and shows the miss it was built for.
define sim_pass
	@status=0; $(call run_sim,$2,$3,$4) || status=$$?; \
	grep -h "^$1:" $2 | tail -n 25; \
	if [ $$status -eq 0 ] && grep -q "^$1: PASS" $2; then echo "$5: passed"; \
	else echo "$5: FAILED, log in $2"; tail -n 5 $2; exit 1; fi
endef
define sim_fail
	@status=0; $(call run_sim,$2,$3,$4) || status=$$?; \
	grep -h "^$1:" $2 | tail -n 12; \
	if [ $$status -ne 0 ] && grep -q "^$1: FAIL" $2 && grep -q "$6" $2; then \
	    echo "$5: the bad input failed the bench, as it must"; \
	else echo "$5: the bench did not fail the bad input on its miss, log in $2"; exit 1; fi
endef

# The scan runs of sims also write the shift dumps, which ir-shift then reads instead of running
# both benches again.
sims: ACTIVITY := 1
sims: sim-scan sim-reset sim-bist
sim-cases: sim-case-scan-broken-chain sim-case-reset-unknown-valid sim-case-bist-stuck-cell

# Scan shift and capture
# ACTIVITY=1 also dumps the unload shift to shift.vcd, for the IR drop of scan shift.
shift_activity = $(if $(ACTIVITY),$(call sim_plusarg,shift_vcd=$(SIMS)/$1/shift.vcd))
scan_lane_groups = $(foreach lane,0 1 2 3,--group dut.u_lane$(lane) $(LANE_NETLIST) $(LANE_CHAINS) \
    $(shell echo $$(($(SCAN_CHAINS_TOP) + $(lane) * $(SCAN_CHAINS_LANE)))) $(word $(shell echo $$(($(lane) + 1))),$(SCAN_SLOT_LANES)))

sim-scan: sim-scan-lane sim-scan-top

sim-scan-lane:
	@mkdir -p $(SIMS)/scan_lane
	python3 scripts/scan_bench.py --group dut $(LANE_NETLIST) $(LANE_CHAINS) 0 0 --ports $(SCAN_CHAINS_LANE) \
	    --out $(SIMS)/scan_lane/scan_chains.svh
	$(call sim_pass,scan_tb,$(SIMS)/scan_lane/sim.log,scan_tb,$(call sim_define,SCAN_LANE) \
	    $(call sim_incdir,$(SIMS)/scan_lane) $(call shift_activity,scan_lane) tests/scan/scan_tb.sv $(LANE_NETLIST) \
	    $(SIM_MODELS),sim-scan-lane)

sim-scan-top:
	@test -n "$(TOP_NETLIST)" || { echo "sim-scan-top: no netlist of $(TOP) under $(BUILD)"; exit 1; }
	@mkdir -p $(SIMS)/scan_top
	python3 scripts/scan_bench.py --group dut $(TOP_NETLIST) $(TOP_CHAINS) 0 $(SCAN_SLOT_TOP) $(scan_lane_groups) \
	    --ports $$(($(SCAN_CHAINS_TOP) + 4 * $(SCAN_CHAINS_LANE))) --out $(SIMS)/scan_top/scan_chains.svh
	$(call sim_pass,scan_tb,$(SIMS)/scan_top/sim.log,scan_tb,$(call sim_incdir,$(SIMS)/scan_top) \
	    $(call shift_activity,scan_top) tests/scan/scan_tb.sv $(TOP_NETLIST) $(LANE_NETLIST) $(SIM_MODELS),sim-scan-top)

# The lane with the scan input of one flop tied low
BROKEN_CHAIN := tests/cases/scan_broken_chain/break.txt
sim-case-scan-broken-chain:
	@mkdir -p $(SIMS)/case_broken_chain
	python3 scripts/break_chain.py $(LANE_NETLIST) $(LANE_CHAINS) $(BROKEN_CHAIN) $(SIMS)/case_broken_chain/lane.v
	python3 scripts/scan_bench.py --group dut $(SIMS)/case_broken_chain/lane.v $(LANE_CHAINS) 0 0 \
	    --ports $(SCAN_CHAINS_LANE) --out $(SIMS)/case_broken_chain/scan_chains.svh
	$(call sim_fail,scan_tb,$(SIMS)/case_broken_chain/sim.log,scan_tb,$(call sim_define,SCAN_LANE) \
	    $(call sim_incdir,$(SIMS)/case_broken_chain) tests/scan/scan_tb.sv $(SIMS)/case_broken_chain/lane.v \
	    $(SIM_MODELS),sim-case-scan-broken-chain,unload misses [1-9])

# Four-state reset
# The lane's synthesized netlist has modules of the same names as the top's, so it runs with
# its modules renamed.
sim-reset: sim-reset-rtl sim-reset-synth

sim-reset-rtl:
	@mkdir -p $(SIMS)/reset_rtl
	$(call sim_pass,reset_tb,$(SIMS)/reset_rtl/sim.log,reset_tb,tests/reset/reset_tb.sv $(call rtl_files,$(TOP)) \
	    $(SIM_MODELS),sim-reset-rtl)

sim-reset-synth:
	@mkdir -p $(SIMS)/reset_synth
	python3 scripts/prefix_modules.py $(BUILD)/$(LANE)/synth/synth.v $(LANE) lane_ $(SIMS)/reset_synth/lane.v
	$(call sim_pass,reset_tb,$(SIMS)/reset_synth/sim.log,reset_tb,tests/reset/reset_tb.sv \
	    $(BUILD)/$(TOP)/synth/synth.v $(SIMS)/reset_synth/lane.v $(SIM_MODELS),sim-reset-synth)

# The RTL with ldq_valid left out of its reset
RESET_CASE_PATCH := tests/cases/reset_unknown_valid/no_valid_reset.patch
RESET_CASE_FILE := rtl/vpu_lsu_load.sv
sim-case-reset-unknown-valid:
	@mkdir -p $(SIMS)/case_unknown_valid
	patch -s -p1 -o - $(RESET_CASE_FILE) < $(RESET_CASE_PATCH) > $(SIMS)/case_unknown_valid/$(notdir $(RESET_CASE_FILE))
	$(call sim_fail,reset_tb,$(SIMS)/case_unknown_valid/sim.log,reset_tb,tests/reset/reset_tb.sv \
	    $(patsubst $(RESET_CASE_FILE),$(SIMS)/case_unknown_valid/$(notdir $(RESET_CASE_FILE)),$(call rtl_files,$(TOP))) \
	    $(SIM_MODELS),sim-case-reset-unknown-valid,ldq_valid is x)

# March C- BIST
BIST_BENCH := tests/bist/bist_tb.sv tests/bist/bist_macro_monitor.sv
sim-bist:
	@test -n "$(TOP_NETLIST)" || { echo "sim-bist: no netlist of $(TOP) under $(BUILD)"; exit 1; }
	@mkdir -p $(SIMS)/bist
	$(call sim_pass,bist_tb,$(SIMS)/bist/sim.log,bist_tb,$(BIST_BENCH) $(TOP_NETLIST) $(LANE_NETLIST) $(SIM_MODELS),sim-bist)

# A stuck-at-1 bit in one SRAM model of lane 2
STUCK_CELL := tests/cases/bist_stuck_cell/stuck_cell.sv
sim-case-bist-stuck-cell:
	@test -n "$(TOP_NETLIST)" || { echo "sim-case-bist-stuck-cell: no netlist of $(TOP) under $(BUILD)"; exit 1; }
	@mkdir -p $(SIMS)/case_stuck_cell
	$(call sim_fail,bist_tb,$(SIMS)/case_stuck_cell/sim.log,bist_tb stuck_cell,$(BIST_BENCH) $(STUCK_CELL) \
	    $(TOP_NETLIST) $(LANE_NETLIST) $(SIM_MODELS),sim-case-bist-stuck-cell,BIST_FAIL2 8)

# The top's guarantee to its lanes during a march, which the proof of the march controller's mutant
# takes, checked in every run of the testbench at the default width. The guard is bound into each
# lane, which sign-off's bench step does not allow, so it runs here.
GUARD_DESIGN := designs/$(TOP).json
GUARD_CHECKER := tb/lane_march_guard.sv
guard_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = $1; print(*v if type(v) is list else [v])' \
    $(GUARD_DESIGN) 2> /dev/null)

.PHONY: check-march-guard
check-march-guard:
	@mkdir -p $(SIMS)/march_guard
	@passed=0; failed=0; \
	runs=$$(python3 -c 'import json, sys; print("\n".join(a.replace(" ", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(GUARD_DESIGN)) || runs=; \
	for args in $$runs; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/+/,/g'); \
	    log=$(SIMS)/march_guard/$$name.log; \
	    status=0; \
	    $(call run_sim,$$log,$(call guard_field,d["bench"]["top"]),$(SIM_MODELS) $(call guard_field,d["files"] + d["bench"]["files"]) \
	        $(GUARD_CHECKER) $$(echo "$$args" | sed 's/+/ +/g') $(call sim_plusarg,period_ns=$(call guard_field,d["clocks"][0]["period_ns"]))) \
	        || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "march guard:" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "check-march-guard: $$name FAILED, log in $$log"; \
	        grep -m 3 -e "march guard:" -e "rror" $$log; tail -n 1 $$log; \
	    fi; \
	done; \
	echo "check-march-guard: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The AHB registers taking writes of the march table while a BIST runs, in the bist run
GUARD_CASE_PATCH := tests/cases/march_write_accepted/march_write.patch
GUARD_CASE_FILE := rtl/vpu_ahb_regs.sv
.PHONY: check-march-guard-bad
check-march-guard-bad:
	@mkdir -p $(SIMS)/case_march_write
	@patch -s -p1 -o - $(GUARD_CASE_FILE) < $(GUARD_CASE_PATCH) > $(SIMS)/case_march_write/$(notdir $(GUARD_CASE_FILE))
	@log=$(SIMS)/case_march_write/test=bist.log; \
	$(call run_sim,$$log,$(call guard_field,d["bench"]["top"]),$(SIM_MODELS) \
	    $(patsubst $(GUARD_CASE_FILE),$(SIMS)/case_march_write/$(notdir $(GUARD_CASE_FILE)),$(call guard_field,d["files"])) \
	    $(call guard_field,d["bench"]["files"]) $(GUARD_CHECKER) +test=bist \
	    $(call sim_plusarg,period_ns=$(call guard_field,d["clocks"][0]["period_ns"]))); \
	grep -m 3 "march guard:" $$log; \
	if grep -q "march guard: a table write reaches the lane while its march runs" $$log; then \
	    echo "check-march-guard-bad: the guard failed the table write during the march, as it must"; \
	else echo "check-march-guard-bad: the guard did not fail the table write during the march, log in $$log"; exit 1; fi
