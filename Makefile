# Esker-VPU synthesis, floorplan and placement of the lane and the top, and sign-off

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS PDK_ROOT FLOW_HOME

include tools/tools.mk

LANE := vpu_lane
TOP := esker_vpu
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries by corner, from the kit's platform that sign-off reads too
CELL_LIB_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LIB_typ := $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_fast := $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

# Lane views for the top
LANE_VIEWS := build/$(LANE)/abstract
LANE_LEF := $(LANE_VIEWS)/$(LANE).lef
lane_lib = $(LANE_VIEWS)/$(LANE)_$1.lib

# Sources
# The file list comes from the design description, or from rtl/ with packages first. The lane
# needs only its own units and the wrappers.
WRAPPERS := rtl/vpu_clock_gate.sv rtl/vpu_clock_mux.sv rtl/vpu_clock_delay.sv rtl/vpu_sync.sv rtl/vpu_reset_sync.sv
rtl_glob_$(LANE) = $(wildcard rtl/lane/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/lane/*.sv)) $(wildcard $(WRAPPERS))
rtl_glob_$(TOP) = $(wildcard rtl/*_pkg.sv rtl/lane/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv rtl/lane/*.sv))
rtl_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$1.json 2>/dev/null),$(rtl_glob_$1))

# Constraints of a level and mode, in the order clocks, case analysis, ports
mode_group = $(if $(filter func bist,$1),mission,test)
sdc_files = constraints/$1/$(call mode_group,$2)_clocks.sdc constraints/$1/$2.sdc constraints/$1/$(call mode_group,$2)_ports.sdc

# Stage runner
# A stage runs when the hash of its input files' contents and of its command differs from the one
# kept after its last good run, or with FORCE=1. Its log, time and peak memory go to build/LEVEL/logs.
define stage
	@mkdir -p build/$1/logs
	@key=$$(for file in $3; do cat $$file; done | sha256sum | cut -c1-16)-$$(printf '%s' '$4' | sha256sum | cut -c1-16); \
	if [ -z "$(FORCE)" ] && [ -f build/$1/$2.key ] && [ "$$(cat build/$1/$2.key)" = "$$key" ]; then \
	    echo "$1 $2: inputs unchanged"; \
	else \
	    rm -f build/$1/$2.key; \
	    echo "$1 $2: running, log in build/$1/logs/$2.log"; \
	    if /usr/bin/time -f "$1 $2: %e s, %M kB peak" -o build/$1/logs/$2.time $4 > build/$1/logs/$2.log 2>&1; then \
	        cat build/$1/logs/$2.time; echo "$$key" > build/$1/$2.key; \
	    else \
	        tail -40 build/$1/logs/$2.log; cat build/$1/logs/$2.time; exit 1; \
	    fi; \
	fi
endef

# Environment of a layout stage
pnr_env = env LEVEL=$1 RESULTS=build/$1 LIB_FILES="$2" SDC_FILES="$(call sdc_files,$1,$(or $3,func))" LANE_LEF=$(LANE_LEF)

.PHONY: all synth floorplan place abstract reports pictures model signoff early check-floorplan check-floorplan-bad ci clean
all: place

synth: synth-$(LANE) synth-$(TOP)
floorplan: floorplan-$(LANE) floorplan-$(TOP)
place: place-$(LANE) place-$(TOP)
reports: reports-$(LANE) reports-$(TOP)

# Synthesis
synth-$(LANE):
	$(call stage,$(LANE),synth,$(call rtl_files,$(LANE)) $(call sdc_files,$(LANE),func) tools/synth.tcl,\
	    env DESIGN_TOP=$(LANE) SYNTH_DIR=build/$(LANE)/synth RTL_FILES="$(call rtl_files,$(LANE))" \
	    SDC_FILES="$(call sdc_files,$(LANE),func)" BLACKBOXES= EXTRA_LIBS= $(SYNTH))

synth-$(TOP): abstract-$(LANE)
	$(call stage,$(TOP),synth,$(call rtl_files,$(TOP)) $(call sdc_files,$(TOP),func) tools/synth.tcl $(call lane_lib,slow),\
	    env DESIGN_TOP=$(TOP) SYNTH_DIR=build/$(TOP)/synth RTL_FILES="$(call rtl_files,$(TOP))" \
	    SDC_FILES="$(call sdc_files,$(TOP),func)" BLACKBOXES=$(LANE) EXTRA_LIBS=$(call lane_lib,slow) $(SYNTH))

# Floorplan and power grid
floorplan-%: synth-%
	$(call stage,$*,floorplan,build/$*/synth/synth.v flow/$*/floorplan.tcl flow/$*/pins.tcl flow/$*/settings.tcl \
	    flow/scan.tcl flow/load.tcl flow/libraries.tcl $(call sdc_files,$*,func) $(if $(filter $(TOP),$*),$(LANE_LEF) $(call lane_lib,slow)),\
	    $(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow) $(if $(filter $(TOP),$*),$(call lane_lib,slow))) $(PNR) flow/$*/floorplan.tcl)
	$(call stage,$*,pdn,build/$*/1_floorplan.odb flow/$*/pdn.tcl flow/$*/settings.tcl,\
	    $(call pnr_env,$*,) $(PNR) flow/$*/pdn.tcl)

# Placement
place-%: floorplan-%
	$(call stage,$*,place,build/$*/2_pdn.odb flow/place.tcl flow/scan.tcl flow/load.tcl flow/libraries.tcl flow/$*/pins.tcl \
	    flow/$*/settings.tcl $(call sdc_files,$*,func) $(if $(filter $(TOP),$*),$(call lane_lib,slow)),\
	    $(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow) $(if $(filter $(TOP),$*),$(call lane_lib,slow))) $(PNR) flow/place.tcl)
	$(MAKE) --no-print-directory reports-$*

# Placed timing at the slow corner in func and bist
reports-%:
	$(call stage,$*,report_func,build/$*/3_place.odb flow/report.tcl $(call sdc_files,$*,func),\
	    $(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow) $(if $(filter $(TOP),$*),$(call lane_lib,slow)),func) MODE=func $(PNR) flow/report.tcl)
	$(call stage,$*,report_bist,build/$*/3_place.odb flow/report.tcl $(call sdc_files,$*,bist),\
	    $(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow) $(if $(filter $(TOP),$*),$(call lane_lib,slow)),bist) MODE=bist $(PNR) flow/report.tcl)
	@cat build/$*/reports/place_func.summary.rpt build/$*/reports/place_bist.summary.rpt

# Lane views, one corner a session
abstract_stage = $(call stage,$(LANE),abstract_$1,build/$(LANE)/3_place.odb flow/$(LANE)/abstract.tcl $(call sdc_files,$(LANE),func),\
    $(call pnr_env,$(LANE),$(CELL_LIB_$1) $(SRAM_LIB_$1)) CORNER=$1 $(PNR) flow/$(LANE)/abstract.tcl)
abstract: abstract-$(LANE)
abstract-$(LANE): place-$(LANE)
	$(call abstract_stage,slow)
	$(call abstract_stage,typ)
	$(call abstract_stage,fast)

# Later stages
# Clock tree, routing, fill and GDS each run flow/STAGE.tcl on the database of the stage before.
cts-%: place-%
	@test -f flow/cts.tcl || { echo "flow/cts.tcl is not written yet"; exit 1; }
	$(call stage,$*,cts,build/$*/3_place.odb flow/cts.tcl,$(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow)) $(PNR) flow/cts.tcl)
route-%: cts-%
	@test -f flow/route.tcl || { echo "flow/route.tcl is not written yet"; exit 1; }
	$(call stage,$*,route,build/$*/4_cts.odb flow/route.tcl,$(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow)) $(PNR) flow/route.tcl)
fill-%: route-%
	@test -f flow/fill.tcl || { echo "flow/fill.tcl is not written yet"; exit 1; }
	$(call stage,$*,fill,build/$*/5_route.odb flow/fill.tcl,$(call pnr_env,$*,) $(PNR) flow/fill.tcl)
gds-%: fill-%
	@test -f flow/gds.tcl || { echo "flow/gds.tcl is not written yet"; exit 1; }
	$(call stage,$*,gds,build/$*/6_fill.odb flow/gds.tcl,$(call pnr_env,$*,) $(PNR) flow/gds.tcl)

# Pictures of the placed levels
pictures: $(foreach level,$(LANE) $(TOP),build/$(level)/place.png)
build/%/place.png: build/%/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$* RESULTS=build/$* LANE_LEF=$(LANE_LEF) openroad -no_splash -exit flow/picture.tcl

# Reference model
model:
	bash model/run.sh

# Sign-off, every level in order
signoff:
	signoff run signoff/$(LANE).toml
	signoff run signoff/$(TOP).toml

# Constraints and taps on the placed layouts
early: early-$(LANE) early-$(TOP)
early-%: place-%
	signoff run signoff/$*.toml --early build/$*/3_place.def

# Floorplan and scan targets on the placed layouts, and a case that must fail them
check_floorplan = env LEVEL=$(strip $1) DEF=$(strip $2) CHAINS="$(strip $3)" SETTINGS=$(strip $4) LANE_LEF=$(LANE_LEF) \
    openroad -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: check-floorplan-$(LANE) check-floorplan-$(TOP)
check-floorplan-$(LANE): place-$(LANE)
	$(call check_floorplan,$(LANE),build/$(LANE)/3_place.def,build/$(LANE)/scan_chains.txt,flow/$(LANE)/settings.tcl)
check-floorplan-$(TOP): place-$(TOP)
	$(call check_floorplan,$(TOP),build/$(TOP)/3_place.def,build/$(TOP)/scan_chains.txt build/$(LANE)/scan_chains.txt,\
	    flow/$(TOP)/settings.tcl)
check-floorplan-bad:
	@$(call check_floorplan,$(LANE),tests/cases/bad_floorplan/lane.def,tests/cases/bad_floorplan/scan_chains.txt,\
	    tests/cases/bad_floorplan/settings.tcl) > build/check_floorplan_bad.log 2>&1; status=$$?; \
	grep "^check_floorplan" build/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^check_floorplan vpu_lane: .* [1-9][0-9]* failed" build/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: the bad floorplan failed the check, as it must"; \
	else echo "check-floorplan-bad: the check did not fail the bad floorplan on its own items"; exit 1; fi

# Continuous integration
# Every step runs, and the last line counts them.
CI_STEPS := signoff-quick-$(LANE) signoff-quick-$(TOP) place early-$(LANE) early-$(TOP) \
    check-floorplan-$(LANE) check-floorplan-$(TOP) check-floorplan-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-quick-%:
	signoff run signoff/$*.toml --only lock,design,bench

clean:
	rm -rf build/$(LANE) build/$(TOP)
