# Testbench of the ECO, on the patched RTL and on the release's RTL

ifndef run_sim
include tools/sims.mk
endif

ECO_BENCH_OUT = $(ECO)/bench

# Fields of the ECO's design description, read when a recipe runs, after eco-sources has written it
eco_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = $1; print(*v if type(v) is list else [v])' \
    $(ECO_DESIGN) 2> /dev/null)
eco_runs = python3 -c 'import json, sys; print("\n".join(a.replace(" ", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    $(ECO_DESIGN)

.PHONY: eco-bench eco-bench-bad eco-sim-reset eco-sim-bist

# Every run of the patched bench on the patched RTL. A run passes on a clean exit whose last line is
# the bench's PASS line, and a list with no run fails the target.
eco-bench: eco-sources
	@mkdir -p $(ECO_BENCH_OUT)/eco
	@test -n "$(call eco_field,d["bench"]["files"])" || { echo "eco-bench: no bench in $(ECO_DESIGN)"; exit 1; }
	@passed=0; failed=0; \
	runs=$$($(eco_runs)) || runs=; \
	for args in $$runs; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/+/,/g'); \
	    log=$(ECO_BENCH_OUT)/eco/$$name.log; \
	    status=0; \
	    $(call run_sim,$$log,$(call eco_field,d["bench"]["top"]),$(SIM_MODELS) $(call eco_field,d["files"] + d["bench"]["files"]) \
	        $$(echo "$$args" | sed 's/+/ +/g') $(call sim_plusarg,period_ns=$(call eco_field,d["clocks"][0]["period_ns"]))) \
	        || status=$$?; \
	    grep -h "^# first access\|^# writes of MARCH" $$log | sed "s/^# /$$name: /"; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); echo "eco-bench: $$name passed"; \
	    else \
	        failed=$$((failed + 1)); echo "eco-bench: $$name FAILED, log in $$log"; \
	        grep -m 3 "^ERROR" $$log; tail -n 1 $$log; \
	    fi; \
	done; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The runs that hold the march table checks, on the RTL of release 1.2, whose read-back copy resets
# to 0 while the lanes keep their table. Each must run to its end and fail on a read-back miss. The
# bench exits cleanly when it fails, so its last line tells a failed run from one that never ran.
ECO_BAD_RUNS := bist ahb_reset
ECO_BAD_MESSAGE := march table read-back miss
eco-bench-bad: eco-sources
	@mkdir -p $(ECO_BENCH_OUT)/release_rtl
	@test -n "$(call eco_field,d["bench"]["files"])" || { echo "eco-bench-bad: no bench in $(ECO_DESIGN)"; exit 1; }
	@failed=0; \
	for run in $(ECO_BAD_RUNS); do \
	    log=$(ECO_BENCH_OUT)/release_rtl/test=$$run.log; \
	    $(call run_sim,$$log,$(call eco_field,d["bench"]["top"]),$(SIM_MODELS) $(call rtl_files,$(TOP)) \
	        $(call eco_field,d["bench"]["files"]) $(call sim_plusarg,test=$$run) \
	        $(call sim_plusarg,period_ns=$(call eco_field,d["clocks"][0]["period_ns"]))); \
	    grep -m 2 "$(ECO_BAD_MESSAGE)" $$log | cut -c 1-240; tail -n 1 $$log; \
	    if tail -n 1 $$log | grep -q "^BENCH FAIL" && grep -q "$(ECO_BAD_MESSAGE)" $$log; then \
	        echo "eco-bench-bad: $$run failed on the release's RTL on a read-back miss, as it must"; \
	    else \
	        failed=1; echo "eco-bench-bad: $$run did not fail on the release's RTL on a read-back miss, log in $$log"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The four-state reset check and the BIST simulation on the patched RTL. The BIST bench watches the
# macros by their names in a netlist, so its copy here takes their names in the RTL instead.
eco-sim-reset: eco-sources
	@mkdir -p $(ECO)/sims/reset
	$(call sim_pass,reset_tb,$(ECO)/sims/reset/sim.log,reset_tb,$(ECO_SRC)/tests/reset/reset_tb.sv \
	    $(call eco_field,d["files"]) $(SIM_MODELS),eco-sim-reset)

eco-sim-bist: eco-sources
	@mkdir -p $(ECO)/sims/bist
	sed -E 's#\\(u_bank[0-3])/u_sram/u_macro #\1.u_sram.u_macro#g' $(ECO_SRC)/tests/bist/bist_tb.sv > $(ECO)/sims/bist/bist_tb.sv
	$(call sim_pass,bist_tb,$(ECO)/sims/bist/sim.log,bist_tb,$(ECO)/sims/bist/bist_tb.sv \
	    $(ECO_SRC)/tests/bist/bist_macro_monitor.sv $(call eco_field,d["files"]) $(SIM_MODELS),eco-sim-bist)

# Faults of the push, each a patch of the patched AHB registers in tests/cases/eco_push_faults. The
# bist and ahb_reset runs together must fail on each, so that the read-back checks are seen to catch
# a copy that resets to 0, a push made while the lanes are still in reset, no push at all, and
# requests taken during the push.
ECO_FAULT_CASES := $(sort $(wildcard tests/cases/eco_push_faults/*.patch))
ECO_FAULT_FILE := rtl/vpu_ahb_regs.sv
.PHONY: eco-bench-faults
eco-bench-faults: eco-sources
	@test -n "$(ECO_FAULT_CASES)" || { echo "eco-bench-faults: no case in tests/cases/eco_push_faults"; exit 1; }
	@missed=0; \
	for case in $(ECO_FAULT_CASES); do \
	    name=$$(basename $$case .patch); \
	    out=$(ECO_BENCH_OUT)/faults/$$name; mkdir -p $$out; \
	    patch -s -p1 -o - $(ECO_SRC)/$(ECO_FAULT_FILE) < $$case > $$out/$(notdir $(ECO_FAULT_FILE)) || { missed=1; continue; }; \
	    failed=0; \
	    for run in $(ECO_BAD_RUNS); do \
	        log=$$out/test=$$run.log; \
	        $(call run_sim,$$log,$(call eco_field,d["bench"]["top"]),$(SIM_MODELS) \
	            $$(echo $(call eco_field,d["files"]) | sed "s|$(ECO_SRC)/$(ECO_FAULT_FILE)|$$out/$(notdir $(ECO_FAULT_FILE))|") \
	            $(call eco_field,d["bench"]["files"]) $(call sim_plusarg,test=$$run) \
	            $(call sim_plusarg,period_ns=$(call eco_field,d["clocks"][0]["period_ns"]))); \
	        if tail -n 1 $$log | grep -q "^BENCH FAIL"; then failed=1; grep -m 1 "^ERROR" $$log | cut -c 1-200; fi; \
	    done; \
	    if [ $$failed -eq 1 ]; then echo "eco-bench-faults: $$name failed the bench, as it must"; \
	    else missed=1; echo "eco-bench-faults: $$name passed the bench, logs in $$out"; fi; \
	done; \
	test $$missed -eq 0
