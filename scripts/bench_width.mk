# Every run of the testbench at a lane width other than the default one of sign-off's bench step

ifndef run_sim
include tools/sims.mk
endif

TOP ?= esker_vpu
SEED ?= 1
BENCH_WIDTH ?= 64
BENCH_DESIGN := designs/$(TOP).json
BENCH_OUT = $(BUILD)/bench_width/lane$(BENCH_WIDTH)

# Sources, runs and core period as sign-off's bench step takes them from the design description
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = $1; print(*v if type(v) is list else [v])' \
    $(BENCH_DESIGN) 2> /dev/null)
BENCH_SOURCES = $(call design_field,d["files"] + d["bench"]["files"])
BENCH_TOP = $(call design_field,d["bench"]["top"])

# The width reaches the bench and the top through a configuration of the bench for each width
BENCH_CONFIGS := tb/lane_width.sv
BENCH_CONFIG = $(BENCH_TOP)_lane$(BENCH_WIDTH)
BENCH_PERIOD = $(call design_field,d["clocks"][0]["period_ns"])

# A run passes on a clean exit whose last line is the bench's PASS line. A run that did not
# start, or a list with no run, fails the target.
.PHONY: bench-width
bench-width:
	@test -n "$(BENCH_SOURCES)" -a -n "$(BENCH_PERIOD)" || { echo "bench-width: no bench in $(BENCH_DESIGN)"; exit 1; }
	@grep -q "^config $(BENCH_CONFIG);" $(BENCH_CONFIGS) || \
	    { echo "bench-width: $(BENCH_CONFIGS) has no configuration $(BENCH_CONFIG)"; exit 1; }
	@mkdir -p $(BENCH_OUT)
	@passed=0; failed=0; \
	runs=$$(python3 -c 'import json, sys; print("\n".join(a.replace(" ", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(BENCH_DESIGN)) || runs=; \
	for args in $$runs; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/+/,/g'); \
	    log=$(BENCH_OUT)/$$name.log; \
	    status=0; \
	    $(call run_sim,$$log,$(BENCH_CONFIG),$(SIM_MODELS) $(BENCH_SOURCES) $(BENCH_CONFIGS) \
	        $$(echo "$$args" | sed 's/+/ +/g') $(call sim_plusarg,period_ns=$(BENCH_PERIOD))) || status=$$?; \
	    grep -h "^FIGURE" $$log | sed "s/^/$$name: /"; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); echo "bench-width: $$name passed at LANE_WIDTH=$(BENCH_WIDTH)"; \
	    else \
	        failed=$$((failed + 1)); echo "bench-width: $$name FAILED at LANE_WIDTH=$(BENCH_WIDTH), log in $$log"; \
	        grep -m 3 -e "^ERROR" -e "rror" $$log; tail -n 1 $$log; \
	    fi; \
	done; \
	echo "bench-width: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
