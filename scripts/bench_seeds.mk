# Random run of the testbench over a range of seeds, on the RTL and on the final netlists

ifndef run_sim
include tools/sims.mk
endif

TOP ?= esker_vpu
LANE ?= vpu_lane
BENCH_WIDTH ?= 64
SEED_FIRST ?= 1
SEED_LAST ?= 20
SEED_JOBS ?= 4
SEED_THREADS ?= 2
SEED_TIMEOUT ?= 1800
SEEDS_DESIGN := designs/$(TOP).json
SEEDS_LANE_DESIGN := designs/$(LANE).json
SEEDS_CONFIGS := tb/lane_width.sv

# Final netlists of the netlist forms, by default those of this build folder
SEEDS_TOP_NETLIST ?= $(BUILD)/$(TOP)/6_final.v
SEEDS_LANE_NETLIST ?= $(BUILD)/$(LANE)/6_final.v

seeds_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = $1; print(*v if type(v) is list else [v])' \
    $2 2> /dev/null)
SEEDS_PERIOD = $(call seeds_field,d["clocks"][0]["period_ns"],$(SEEDS_DESIGN))

# Sources and bench top of each form. The netlists were hardened at the bench's default width of
# 32 bits, and the lane netlist replaces the lane's own units in the RTL of the top, as in
# sign-off's gate simulation of the lane.
seeds_sources_rtl = $(call seeds_field,d["files"] + d["bench"]["files"],$(SEEDS_DESIGN)) $(SEEDS_CONFIGS)
seeds_sources_top_netlist = $(SEEDS_TOP_NETLIST) $(SEEDS_LANE_NETLIST) $(call seeds_field,d["bench"]["files"],$(SEEDS_DESIGN))
seeds_sources_lane_netlist = $(filter-out rtl/lane/%,$(call seeds_field,d["files"],$(SEEDS_LANE_DESIGN))) \
    $(call seeds_field,d["bench"]["files"],$(SEEDS_LANE_DESIGN)) $(SEEDS_LANE_NETLIST)
seeds_top_rtl = $(call seeds_field,d["bench"]["top"],$(SEEDS_DESIGN))_lane$(BENCH_WIDTH)
seeds_top_top_netlist = $(call seeds_field,d["bench"]["top"],$(SEEDS_DESIGN))
seeds_top_lane_netlist = $(seeds_top_top_netlist)
seeds_name_rtl = rtl_lane$(BENCH_WIDTH)
seeds_name_top_netlist = top_netlist
seeds_name_lane_netlist = lane_netlist

# One run, started by the targets below in a make of their own with SEEDS_FORM set
SEEDS_FORM ?= rtl
SEEDS_OUT = $(BUILD)/bench_seeds/$(seeds_name_$(SEEDS_FORM))

.PHONY: bench-seeds bench-seeds-netlist bench-seeds-lane-netlist bench-seeds-ci
bench-seed-run-%:
	@log=$(SEEDS_OUT)/seed$*.log; status=0; \
	timeout $(SEED_TIMEOUT) $(call run_sim,$$log,$(seeds_top_$(SEEDS_FORM)),$(SIM_MODELS) $(seeds_sources_$(SEEDS_FORM)) \
	    $(call sim_plusarg,test=random) $(call sim_plusarg,seed=$*) \
	    $(call sim_plusarg,period_ns=$(SEEDS_PERIOD))) || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
	    line="seed $* passed, $$(grep -m 1 '^FIGURE cycles' $$log | cut -d ' ' -f 3) cycles"; \
	elif [ $$status -eq 124 ]; then \
	    line="seed $* FAILED: no end after $(SEED_TIMEOUT) s"; \
	else \
	    cause=$$(grep -m 1 -e "^ERROR" -e "^BENCH FAIL" -e "rror" $$log | cut -c 1-200); \
	    line="seed $* FAILED: $${cause:-exit status $$status, $$(tail -n 1 $$log | cut -c 1-120)}"; \
	fi; \
	echo "$$line" > $(SEEDS_OUT)/seed$*.result; echo "bench-seeds $(notdir $(SEEDS_OUT)): $$line"

# The range runs in SEED_JOBS runs at a time of SEED_THREADS threads each. Every seed of the range
# counts, and a seed without a result has failed.
define seeds_sweep
	@test -n "$(SEEDS_PERIOD)" || { echo "$@: no bench in $(SEEDS_DESIGN)"; exit 1; }
	@test $(SEED_FIRST) -le $(SEED_LAST) || { echo "$@: SEED_FIRST is above SEED_LAST"; exit 1; }
	@mkdir -p $(SEEDS_OUT)
	@seeds=$$(seq $(SEED_FIRST) $(SEED_LAST)); \
	for seed in $$seeds; do rm -f $(SEEDS_OUT)/seed$$seed.result; done; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(SEED_JOBS) SIM_THREADS=$(SEED_THREADS) SEEDS_FORM=$(SEEDS_FORM) \
	    $$(for seed in $$seeds; do echo bench-seed-run-$$seed; done) || true; \
	passed=0; failed=0; missed=""; \
	for seed in $$seeds; do \
	    if grep -q "^seed $$seed passed" $(SEEDS_OUT)/seed$$seed.result 2> /dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$seed"; fi; \
	done; \
	echo "$@: seeds $(SEED_FIRST) to $(SEED_LAST) on $(notdir $(SEEDS_OUT)) in $$(($$(date +%s) - start)) s, logs in $(SEEDS_OUT)"; \
	for seed in $$missed; do echo "$@: $$(cat $(SEEDS_OUT)/seed$$seed.result 2> /dev/null || echo "seed $$seed FAILED: no result")"; done; \
	echo "$@: $$passed passed, $$failed failed$${missed:+, failed seeds$$missed}"; \
	test $$failed -eq 0
endef

bench-seeds: SEEDS_FORM = rtl
bench-seeds:
	@grep -q "^config $(seeds_top_rtl);" $(SEEDS_CONFIGS) || \
	    { echo "$@: $(SEEDS_CONFIGS) has no configuration $(seeds_top_rtl)"; exit 1; }
	$(seeds_sweep)

bench-seeds-netlist: SEEDS_FORM = top_netlist
bench-seeds-netlist:
	@test -f $(SEEDS_TOP_NETLIST) -a -f $(SEEDS_LANE_NETLIST) || \
	    { echo "$@: no netlist at $(SEEDS_TOP_NETLIST) or $(SEEDS_LANE_NETLIST)"; exit 1; }
	$(seeds_sweep)

bench-seeds-lane-netlist: SEEDS_FORM = lane_netlist
bench-seeds-lane-netlist:
	@test -f $(SEEDS_LANE_NETLIST) || { echo "$@: no netlist at $(SEEDS_LANE_NETLIST)"; exit 1; }
	$(seeds_sweep)

# The seeds after sign-off's two, on the RTL at 32-bit lanes, for CI
bench-seeds-ci:
	@$(MAKE) --no-print-directory bench-seeds SEED_FIRST=3 SEED_LAST=50 BENCH_WIDTH=32
