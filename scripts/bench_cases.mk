# Testbench runs on copies of the RTL with a case applied, and the BIST simulation of the RTL

ifndef run_sim
include tools/sims.mk
endif

TOP ?= esker_vpu
SEED ?= 1
SIMS ?= $(BUILD)/sims
CASES_DESIGN := designs/$(TOP).json
CASES_OUT = $(BUILD)/bench_cases

# Sources, bench and core period as sign-off's bench step takes them from the design description
cases_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = $1; print(*v if type(v) is list else [v])' \
    $(CASES_DESIGN) 2> /dev/null)
CASES_RTL = $(call cases_field,d["files"])
CASES_BENCH = $(call cases_field,d["bench"]["files"])
CASES_BENCH_TOP = $(call cases_field,d["bench"]["top"])
CASES_PERIOD = $(call cases_field,d["clocks"][0]["period_ns"])

# case_copy DIR, PATCHES: rtl/ copied to DIR/rtl with the patches applied, in a recipe's shell
case_copy = rm -rf $1/rtl && mkdir -p $1 && cp -r rtl $1/ && \
    for patch in $2; do patch -s -p1 -d $1 < $$patch || { echo "$$patch does not apply to rtl/"; exit 1; }; done

# case_run LOG, DIR, RUN: one run of the testbench on the copy in DIR. The bench exits cleanly when it
# fails, so a failed run is told by its last line, and a run that never ended has neither line.
case_run = $(call run_sim,$1,$(CASES_BENCH_TOP),$(SIM_MODELS) $(patsubst rtl/%,$2/rtl/%,$(CASES_RTL)) $(CASES_BENCH) \
    $(call sim_plusarg,test=$3) $(call sim_plusarg,period_ns=$(CASES_PERIOD)))
case_failed = tail -n 1 $1 | grep -q "^BENCH FAIL"

.PHONY: bench-readback-bad bench-push-faults bench-store-hold-bad bench-order-bad bench-chain-bad bench-chain-stalls-bad bench-chain-offsets sim-mutants check-store-wait \
    check-store-wait-bad check-store-order-bad sim-bist-rtl sim-case-bist-stuck-cell-rtl

# March table read-back
# The runs that hold the march table checks, on release 1.2's AHB registers, whose read-back copy
# resets to 0 while the lanes keep their table. Each must run to its end and fail on a read-back miss.
READBACK_RUNS := bist ahb_reset
READBACK_MISS := march table read-back miss
RELEASE_1_2 := tests/cases/march_readback_release_1_2/rtl_release_1_2.patch

bench-readback-bad:
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@out=$(CASES_OUT)/release_1_2; \
	$(call case_copy,$$out,$(RELEASE_1_2)); \
	missed=0; \
	for run in $(READBACK_RUNS); do \
	    log=$$out/test=$$run.log; \
	    $(call case_run,$$log,$$out,$$run) || true; \
	    grep -m 2 "$(READBACK_MISS)" $$log | cut -c 1-240; tail -n 1 $$log; \
	    if $(call case_failed,$$log) && grep -q "$(READBACK_MISS)" $$log; then \
	        echo "$@: $$run failed on release 1.2's registers on a read-back miss, as it must"; \
	    else \
	        missed=1; echo "$@: $$run did not fail on release 1.2's registers on a read-back miss, log in $$log"; \
	    fi; \
	done; \
	test $$missed -eq 0

# Faults of the table push, each a patch of the AHB registers. The bist and ahb_reset runs together
# must fail on each: a copy that resets to 0, a push made while the lanes are still in reset, no push
# at all, and requests taken during the push.
PUSH_FAULTS := $(sort $(wildcard tests/cases/push_faults/*.patch))

bench-push-faults:
	@test -n "$(PUSH_FAULTS)" || { echo "$@: no case in tests/cases/push_faults"; exit 1; }
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@missed=0; \
	for case in $(PUSH_FAULTS); do \
	    name=$$(basename $$case .patch); \
	    out=$(CASES_OUT)/push_faults/$$name; \
	    $(call case_copy,$$out,$$case); \
	    failed=0; \
	    for run in $(READBACK_RUNS); do \
	        log=$$out/test=$$run.log; \
	        $(call case_run,$$log,$$out,$$run) || true; \
	        if $(call case_failed,$$log); then failed=1; echo "$$name, $$run: $$(grep -m 1 "^ERROR" $$log | cut -c 1-200)"; fi; \
	    done; \
	    if [ $$failed -eq 1 ]; then echo "$@: $$name failed the bench, as it must"; \
	    else missed=1; echo "$@: $$name passed the bench, logs in $$out"; fi; \
	done; \
	test $$missed -eq 0

# Store beats that change while stalled
# Each patch changes the unstrobed bytes of a stalled beat at the store port, one to other values and
# one to X. The random run at seed 1 must fail on each, and its first miss must be the hold check's.
STORE_HOLD_CASES := $(sort $(wildcard tests/cases/store_hold_unstrobed/*.patch))
STORE_HOLD_MISS := a store beat changed before it was taken
STORE_HOLD_SEED := 1

bench-store-hold-bad:
	@test -n "$(STORE_HOLD_CASES)" || { echo "$@: no case in tests/cases/store_hold_unstrobed"; exit 1; }
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@missed=0; \
	for case in $(STORE_HOLD_CASES); do \
	    name=$$(basename $$case .patch); \
	    out=$(CASES_OUT)/store_hold/$$name; \
	    $(call case_copy,$$out,$$case); \
	    log=$$out/test=random,seed=$(STORE_HOLD_SEED).log; \
	    $(call case_run,$$log,$$out,random $(call sim_plusarg,seed=$(STORE_HOLD_SEED))) || true; \
	    first=$$(grep -m 1 "^ERROR" $$log | cut -c 1-200); \
	    echo "$$name: $${first:-no error}"; tail -n 1 $$log; \
	    if $(call case_failed,$$log) && echo "$$first" | grep -q "$(STORE_HOLD_MISS)"; then \
	        echo "$@: $$name failed the random run on the store hold check, as it must"; \
	    else \
	        missed=1; echo "$@: $$name did not fail the random run on the store hold check, log in $$log"; \
	    fi; \
	done; \
	test $$missed -eq 0

# Memory order and chain latency on release 1.4.1's RTL
# Its scheduler orders no unit-stride access that wraps past the top of the address space, and starts a
# store only after every request of an earlier load of its lines. The case keeps that release's whole RTL,
# because the scheduler's row timing must match its lanes and units, and each run on it must end failed
# with its check's message among the errors.
ORDER_CASE := tests/cases/order_release_1_4_1
ORDER_LIMIT := 1000

define order_miss
	if $(call case_failed,$1) && grep -q "$2" $1; then echo "$@: $3 failed on \"$2\", as it must"; \
	else missed=1; echo "$@: $3 did not fail on \"$2\", log in $1"; fi
endef

bench-order-bad:
	@test -f $(ORDER_CASE)/rtl/vpu_chain_sched.sv || { echo "$@: no RTL in $(ORDER_CASE)"; exit 1; }
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@out=$(CASES_OUT)/order_release_1_4_1; \
	rm -rf $$out && mkdir -p $$out && cp -r $(ORDER_CASE)/rtl $$out/; \
	for run in hazards shared_lines; do \
	    $(call case_run,$$out/test=$$run.log,$$out,$$run $(call sim_plusarg,error_limit=$(ORDER_LIMIT))) || true; \
	    grep -m 1 -e "memory order:" -e "chain latency of" $$out/test=$$run.log | cut -c 1-200; \
	done; \
	missed=0; \
	$(call order_miss,$$out/test=hazards.log,memory order: load request to line,the hazards run); \
	$(call order_miss,$$out/test=hazards.log,memory order: store beat to line,the hazards run); \
	$(call order_miss,$$out/test=shared_lines.log,chain latency of 16 cycles over the offsets,the shared_lines run); \
	$(call order_miss,$$out/test=shared_lines.log,chain latency of 137 cycles in place at LMUL 8,the shared_lines run); \
	$(call order_miss,$$out/test=shared_lines.log,in-place chains at LMUL 8: .* below,the shared_lines run); \
	test $$missed -eq 0

# Chains whose store starts whole lines above its load, on release 1.5's RTL
# Its store start trails the load's pops by a bound that loses the result bypass from two lines up, so the
# aligned chains take 18 to 26 cycles where the order rule allows 12 to 15, and the chain figure fails. The
# shared_lines run must end failed with the table's miss at every LMUL and the figure's miss at every LMUL.
CHAIN_CASE := tests/cases/chain_release_1_5
CHAIN_TABLE_M1 := at LMUL 1 with the store k lines above the load: 18 at k 2, 18 at k 3, 18 at k 4, 19 at k 5, 21 at k 6, 23 at k 7 above
CHAIN_TABLE_WIDE := with the store k lines above the load: 18 at k 2, 18 at k 3, 18 at k 4, 19 at k 5, 21 at k 6, 26 at k 7, 26 at k 8 above
CHAIN_ABOVE_MISS := cycles with the store above the load at LMUL

bench-chain-bad:
	@test -f $(CHAIN_CASE)/rtl/vpu_chain_sched.sv || { echo "$@: no RTL in $(CHAIN_CASE)"; exit 1; }
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@out=$(CASES_OUT)/chain_release_1_5; log=$$out/test=shared_lines.log; \
	rm -rf $$out && mkdir -p $$out && cp -r $(CHAIN_CASE)/rtl $$out/; \
	$(call case_run,$$log,$$out,shared_lines $(call sim_plusarg,error_limit=$(ORDER_LIMIT))) || true; \
	grep -A 11 "^# aligned chains at VLMAX" $$log; \
	grep -e "^# chains with the store above the load" -e "^# chain latency:" $$log | cut -c 1-200; \
	missed=0; \
	$(call order_miss,$$log,$(CHAIN_TABLE_M1),the aligned chains); \
	for lmul in 2 4 8; do \
	    $(call order_miss,$$log,at LMUL $$lmul $(CHAIN_TABLE_WIDE),the aligned chains); \
	done; \
	for lmul in 1 2 4 8; do \
	    $(call order_miss,$$log,chain latency of [0-9]* $(CHAIN_ABOVE_MISS) $$lmul ,the chain figure); \
	done; \
	test $$missed -eq 0

# The stall rounds of those chains, on a copy of the RTL whose load unit tells the store unit's order
# gate of every request offered at ldq instead of every request accepted. The aligned chains without
# stalls must come through, and the stall rounds must then take a store beat before its line's
# request, at the ports and in the guard's port check.
ORDER_GATE_OFFERED := tests/cases/order_gate_offered/offered.patch

bench-chain-stalls-bad:
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@out=$(CASES_OUT)/order_gate_offered; log=$$out/test=shared_lines.log; guard_log=$$out/guard.log; \
	$(call case_copy,$$out,$(ORDER_GATE_OFFERED)); \
	$(call case_run,$$log,$$out,shared_lines $(call sim_plusarg,error_limit=$(ORDER_LIMIT))) || true; \
	$(call run_sim,$$guard_log,$(CASES_BENCH_TOP),$(SIM_MODELS) $(patsubst rtl/%,$$out/rtl/%,$(CASES_RTL)) $(CASES_BENCH) \
	    $(STORE_WAIT_GUARD) $(call sim_plusarg,test=shared_lines) $(call sim_plusarg,period_ns=$(CASES_PERIOD))) || true; \
	table=$$(grep -n "^# 9 " $$log | cut -d: -f1); first=$$(grep -n -m 1 "^ERROR" $$log | cut -d: -f1); \
	grep -m 1 "^ERROR" $$log | cut -c 1-200; grep -m 1 "$(STORE_ORDER_MISS)" $$guard_log | cut -c 1-200; \
	missed=0; \
	if [ -n "$$table" ] && [ -n "$$first" ] && [ $$first -gt $$table ] && $(call case_failed,$$log) && \
	    sed -n "$${first}p" $$log | grep -q "memory order: store beat to line"; then \
	    echo "$@: the stall rounds failed on a store beat ahead of its line's request, after the chains without stalls, as they must"; \
	else missed=1; echo "$@: the stall rounds did not fail first on the store order, log in $$log"; fi; \
	if grep -q "$(STORE_ORDER_MISS)" $$guard_log; then echo "$@: the guard's order check fired in the stall rounds, as it must"; \
	else missed=1; echo "$@: the guard's order check did not fire, log in $$guard_log"; fi; \
	test $$missed -eq 0

# The same part of the chain figure over every load and store offset
# Sign-off's shared_lines run takes the offsets 0, 1 and 31 for the chains whose store starts whole lines above
# its load. This run of the RTL takes all 32 at every LMUL and k, about 7 million cycles, so its watchdog is moved.
CHAIN_OFFSETS_WATCHDOG := 20000000

bench-chain-offsets:
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@out=$(CASES_OUT)/chain_offsets; log=$$out/test=shared_lines.log; mkdir -p $$out; status=0; \
	$(call run_sim,$$log,$(CASES_BENCH_TOP),$(SIM_MODELS) $(CASES_RTL) $(CASES_BENCH) $(call sim_plusarg,test=shared_lines) \
	    $(call sim_plusarg,above_offsets=all) $(call sim_plusarg,watchdog_cycles=$(CHAIN_OFFSETS_WATCHDOG)) \
	    $(call sim_plusarg,period_ns=$(CASES_PERIOD))) || status=$$?; \
	grep -e "^# chains with the store above the load" -e "^# chain latency:" -e "^FIGURE chain_latency_cycles" $$log | cut -c 1-200; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$@: passed"; \
	else echo "$@: FAILED, log in $$log"; grep -m 8 "^ERROR" $$log | cut -c 1-200; tail -n 1 $$log; exit 1; fi

# Mutants of sign-off's draw at the top
# Each is a patch of one RTL file, and the run of the testbench that holds its check must fail on it
# with the check's message. The same runs pass on the RTL in sign-off's bench step.
define mutant_case
	@out=$(CASES_OUT)/mutants/$1; \
	$(call case_copy,$$out,$2); \
	log=$$out/test=$3.log; \
	$(call case_run,$$log,$$out,$3) || true; \
	grep -m 2 "$4" $$log | cut -c 1-200; \
	if $(call case_failed,$$log) && grep -q "$4" $$log; then echo "$@: $1 failed the $3 run, as it must"; \
	else echo "$@: the $3 run did not fail $1 on its check, log in $$log"; exit 1; fi
endef

sim-mutants:
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	$(call mutant_case,fail_address,tests/cases/mutant_fail_address/address_bit_stuck.patch,bist,\
	    BIST_FAIL3 reads 80021000)
	$(call mutant_case,bist_ctrl_read,tests/cases/mutant_bist_ctrl_read/read_closes.patch,bist,\
	    over four reads of BIST_CTRL)
	$(call mutant_case,store_below_place1,tests/cases/mutant_store_below_place1/place1_stuck.patch,hazards,\
	    the store above 2 loads sent its first beat)
	$(call mutant_case,load_time_left,tests/cases/mutant_load_time_left/time_bit_stuck.patch,hazards,\
	    store beat to 00002000 byte)

# Open loads that a store meets in the scheduler
# The guard is bound into the scheduler in every run of the testbench and must stay silent. Its bad
# case binds a second copy that watches from the second place on, which the hazards run reaches.
STORE_WAIT_GUARD := tb/store_wait_guard.sv
STORE_WAIT_BAD := tests/cases/store_wait_place1/guard_place1.sv
STORE_WAIT_MISS := store wait guard: a store moves with a unit-stride load open in place 1
guard_run = $(call run_sim,$1,$(CASES_BENCH_TOP),$(SIM_MODELS) $(CASES_RTL) $(CASES_BENCH) $2 \
    $(call sim_plusarg,test=$3) $(call sim_plusarg,period_ns=$(CASES_PERIOD)))

check-store-wait:
	@test -n "$(CASES_BENCH)" -a -n "$(CASES_PERIOD)" || { echo "$@: no bench in $(CASES_DESIGN)"; exit 1; }
	@mkdir -p $(CASES_OUT)/store_wait
	@passed=0; failed=0; \
	runs=$$(python3 -c 'import json, sys; print("\n".join(a.replace(" ", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(CASES_DESIGN)) || runs=; \
	for args in $$runs; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/+/,/g'); \
	    log=$(CASES_OUT)/store_wait/$$name.log; \
	    status=0; \
	    $(call run_sim,$$log,$(CASES_BENCH_TOP),$(SIM_MODELS) $(CASES_RTL) $(CASES_BENCH) $(STORE_WAIT_GUARD) \
	        $$(echo "$$args" | sed 's/+/ +/g') $(call sim_plusarg,period_ns=$(CASES_PERIOD))) || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "store wait guard:" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "$@: $$name FAILED, log in $$log"; \
	        grep -m 3 -e "store wait guard:" -e "rror" $$log; tail -n 1 $$log; \
	    fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

check-store-wait-bad:
	@mkdir -p $(CASES_OUT)/store_wait_place1
	@log=$(CASES_OUT)/store_wait_place1/test=hazards.log; \
	$(call guard_run,$$log,$(STORE_WAIT_GUARD) $(STORE_WAIT_BAD),hazards) || true; \
	grep -m 2 "store wait guard:" $$log; \
	if grep -q "$(STORE_WAIT_MISS)" $$log; then echo "$@: the guard from place 1 fired in the hazards run, as it must"; \
	else echo "$@: the guard from place 1 did not fire in the hazards run, log in $$log"; exit 1; fi

# The guard's port check of store order, on a copy of the RTL whose store unit sends every beat
# without waiting for its load's requests. The hazards and shared_lines runs must both report a
# store beat taken before an earlier load's request for its line.
STORE_ORDER_EARLY := tests/cases/store_order_early/order_open.patch
STORE_ORDER_MISS := store wait guard: store beat to
check-store-order-bad:
	@out=$(CASES_OUT)/store_order_early; \
	$(call case_copy,$$out,$(STORE_ORDER_EARLY)); \
	missed=0; \
	for run in hazards shared_lines; do \
	    log=$$out/test=$$run.log; \
	    $(call run_sim,$$log,$(CASES_BENCH_TOP),$(SIM_MODELS) $(patsubst rtl/%,$$out/rtl/%,$(CASES_RTL)) $(CASES_BENCH) \
	        $(STORE_WAIT_GUARD) $(call sim_plusarg,test=$$run) $(call sim_plusarg,period_ns=$(CASES_PERIOD))) || true; \
	    grep -m 1 "$(STORE_ORDER_MISS)" $$log | cut -c 1-200; \
	    if grep -q "$(STORE_ORDER_MISS)" $$log; then echo "$@: the store order check fired in the $$run run, as it must"; \
	    else missed=1; echo "$@: the store order check did not fire in the $$run run, log in $$log"; fi; \
	done; \
	test $$missed -eq 0

# March C- BIST on the RTL
# The bench watches the macros by their names in a netlist, so its copy here takes their names in
# the RTL. The bad case is the stuck cell of the netlist case, renamed the same way.
BIST_RTL_OUT = $(SIMS)/bist_rtl
rtl_macro_names = sed -E 's\#\\(u_bank[0-3])/u_sram/u_macro \#\1.u_sram.u_macro\#g' $1 > $2

sim-bist-rtl:
	@mkdir -p $(BIST_RTL_OUT)
	@$(call rtl_macro_names,tests/bist/bist_tb.sv,$(BIST_RTL_OUT)/bist_tb.sv)
	$(call sim_pass,bist_tb,$(BIST_RTL_OUT)/sim.log,bist_tb,$(BIST_RTL_OUT)/bist_tb.sv tests/bist/bist_macro_monitor.sv \
	    $(call rtl_files,$(TOP)) $(SIM_MODELS),$@)

sim-case-bist-stuck-cell-rtl:
	@mkdir -p $(BIST_RTL_OUT)/stuck_cell
	@$(call rtl_macro_names,tests/bist/bist_tb.sv,$(BIST_RTL_OUT)/stuck_cell/bist_tb.sv)
	@$(call rtl_macro_names,tests/cases/bist_stuck_cell/stuck_cell.sv,$(BIST_RTL_OUT)/stuck_cell/stuck_cell.sv)
	$(call sim_fail,bist_tb,$(BIST_RTL_OUT)/stuck_cell/sim.log,bist_tb stuck_cell,$(BIST_RTL_OUT)/stuck_cell/bist_tb.sv \
	    tests/bist/bist_macro_monitor.sv $(BIST_RTL_OUT)/stuck_cell/stuck_cell.sv $(call rtl_files,$(TOP)) $(SIM_MODELS),$@,\
	    BIST_FAIL2 8)
