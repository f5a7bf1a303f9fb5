# Esker-VPU layout flow of the lane and the top, from synthesis to GDS, and sign-off

THREADS ?= 8
SIGNOFF_JOBS ?= 6
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS BUILD PDK_ROOT FLOW_HOME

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

# Lane views for the top, written from the routed lane one corner a session
LANE_VIEWS := $(BUILD)/views/$(LANE)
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
	@mkdir -p $(BUILD)/$1/logs
	@key=$$(for file in $3; do cat $$file; done | sha256sum | cut -c1-16)-$$(printf '%s' '$4' | sha256sum | cut -c1-16); \
	if [ -z "$(FORCE)" ] && [ -f $(BUILD)/$1/$2.key ] && [ "$$(cat $(BUILD)/$1/$2.key)" = "$$key" ]; then \
	    echo "$1 $2: inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$1/$2.key; \
	    echo "$1 $2: running, log in $(BUILD)/$1/logs/$2.log"; \
	    if /usr/bin/time -f "$1 $2: %e s, %M kB peak" -o $(BUILD)/$1/logs/$2.time $4 > $(BUILD)/$1/logs/$2.log 2>&1; then \
	        cat $(BUILD)/$1/logs/$2.time; echo "$$key" > $(BUILD)/$1/$2.key; \
	    else \
	        tail -40 $(BUILD)/$1/logs/$2.log; cat $(BUILD)/$1/logs/$2.time; exit 1; \
	    fi; \
	fi
endef

# Environment of a layout stage
# Views of a level at a corner, the lane's own among them at the top. Stages from the clock tree
# on also read the fast corner, for hold.
level_libs = $(CELL_LIB_$2) $(SRAM_LIB_$2) $(if $(filter $(TOP),$1),$(call lane_lib,$2))
pnr_env = env LEVEL=$1 RESULTS=$(BUILD)/$1 LIB_FILES="$2" SDC_FILES="$(call sdc_files,$1,$(or $3,func))" LANE_LEF=$(LANE_LEF)
tree_env = $(call pnr_env,$1,$(call level_libs,$1,slow),$2) FAST_LIB_FILES="$(call level_libs,$1,fast)"
tree_inputs = flow/$1/settings.tcl flow/load.tcl flow/libraries.tcl $(PNR_HOOKS) $(call sdc_files,$1,func) \
    $(if $(filter $(TOP),$1),$(call lane_lib,slow) $(call lane_lib,fast))

.PHONY: channels all synth floorplan place reports pictures spare-pictures model signoff early check-floorplan \
    check-floorplan-bad compare-floorplan-bad flat-timing flat-timing-bad gds equiv ci clean
all: gds

synth: synth-$(LANE) synth-$(TOP)
floorplan: floorplan-$(LANE) floorplan-$(TOP)
place: place-$(LANE) place-$(TOP)
reports: reports-$(LANE) reports-$(TOP)

# Synthesis
synth-$(LANE):
	$(call stage,$(LANE),synth,$(call rtl_files,$(LANE)) $(call sdc_files,$(LANE),func) tools/synth.tcl,\
	    env DESIGN_TOP=$(LANE) SYNTH_DIR=$(BUILD)/$(LANE)/synth RTL_FILES="$(call rtl_files,$(LANE))" \
	    SDC_FILES="$(call sdc_files,$(LANE),func)" BLACKBOXES= EXTRA_LIBS= $(SYNTH))

# The top's own logic, vpu_core, is synthesized first and apart, with its clock ports as clocks,
# so that its enables become clock gates. The top follows with vpu_core and the lanes as boxes,
# and the two netlists are joined into the top's synthesized netlist.
CORE := vpu_core
core_files = $(filter-out rtl/$(TOP).sv rtl/lane/%,$(call rtl_files,$(TOP)))
CORE_SDC := constraints/$(TOP)/core_synthesis.sdc
synth-$(CORE):
	$(call stage,$(TOP),synth_core,$(core_files) $(CORE_SDC) tools/synth.tcl,\
	    env DESIGN_TOP=$(CORE) SYNTH_DIR=$(BUILD)/$(TOP)/synth_core RTL_FILES="$(core_files)" \
	    SDC_FILES=$(CORE_SDC) BLACKBOXES= EXTRA_LIBS= $(SYNTH))
synth-$(TOP): views-$(LANE) synth-$(CORE)
	$(call stage,$(TOP),synth_shell,$(call rtl_files,$(TOP)) $(call sdc_files,$(TOP),func) tools/synth.tcl $(call lane_lib,slow),\
	    env DESIGN_TOP=$(TOP) SYNTH_DIR=$(BUILD)/$(TOP)/synth_shell RTL_FILES="$(call rtl_files,$(TOP))" \
	    SDC_FILES="$(call sdc_files,$(TOP),func)" BLACKBOXES="$(LANE) $(CORE)" EXTRA_LIBS=$(call lane_lib,slow) $(SYNTH))
	$(call stage,$(TOP),synth,$(BUILD)/$(TOP)/synth_shell/synth.v $(BUILD)/$(TOP)/synth_core/synth.v rtl/$(CORE).sv scripts/join_netlists.py,\
	    python3 scripts/join_netlists.py $(BUILD)/$(TOP)/synth_shell/synth.v $(BUILD)/$(TOP)/synth_core/synth.v \
	    $(CORE) rtl/$(CORE).sv $(BUILD)/$(TOP)/synth/synth.v)

# Floorplan and power grid
floorplan-%: synth-%
	$(call stage,$*,floorplan,$(BUILD)/$*/synth/synth.v flow/$*/floorplan.tcl flow/$*/pins.tcl flow/$*/pin_places.tcl flow/$*/settings.tcl \
	    flow/scan.tcl flow/load.tcl flow/libraries.tcl $(call sdc_files,$*,func) $(if $(filter $(TOP),$*),$(LANE_LEF) $(call lane_lib,slow)),\
	    $(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow) $(if $(filter $(TOP),$*),$(call lane_lib,slow))) $(PNR) flow/$*/floorplan.tcl)
	$(call stage,$*,pdn,$(BUILD)/$*/1_floorplan.odb flow/$*/pdn.tcl flow/$*/settings.tcl,\
	    $(call pnr_env,$*,) $(PNR) flow/$*/pdn.tcl)

# Placement
place-%: floorplan-%
	$(call stage,$*,place,$(BUILD)/$*/2_pdn.odb flow/place.tcl flow/repair.tcl $(PNR_HOOKS) flow/scan.tcl flow/spares.tcl flow/load.tcl flow/libraries.tcl flow/$*/pins.tcl flow/$*/pin_places.tcl \
	    flow/$*/settings.tcl $(call sdc_files,$*,func) $(if $(filter $(TOP),$*),$(call lane_lib,slow)),\
	    $(call pnr_env,$*,$(CELL_LIB_slow) $(SRAM_LIB_slow) $(if $(filter $(TOP),$*),$(call lane_lib,slow))) $(PNR) flow/place.tcl)
	$(call stage_reports,$*,3_place)

# Timing of a stage in func and bist
# Setup at the slow corner with its 5% derates and uncertainty; from the clock tree on, hold at
# the slow and fast corners.
stage_report = $(call stage,$1,report_$2_$3,$(BUILD)/$1/$2.odb $(BUILD)/$1/$2.spef flow/report.tcl flow/extraction.tcl $(call sdc_files,$1,$3),\
    $(if $(filter 3_place,$2),$(call pnr_env,$1,$(call level_libs,$1,slow),$3),$(call tree_env,$1,$3)) STAGE=$2 MODE=$3 \
    $(PNR) flow/report.tcl)
define stage_reports
	$(call stage_report,$1,$2,func)
	$(call stage_report,$1,$2,bist)
	@cat $(BUILD)/$1/reports/$2_func.summary.rpt $(BUILD)/$1/reports/$2_bist.summary.rpt
endef
reports-%:
	$(call stage_reports,$*,3_place)

# Clock tree
# At the top it also aligns the scan groups in capture, with the capture constraints.
capture_inputs = $(if $(filter $(TOP),$1),flow/$1/capture_clock.tcl $(call sdc_files,$1,capture))
capture_env = $(if $(filter $(TOP),$1),CAPTURE_SDC_FILES="$(call sdc_files,$1,capture)" )
cts-%: place-%
	$(call stage,$*,cts,$(BUILD)/$*/3_place.odb flow/cts.tcl flow/repair.tcl $(call tree_inputs,$*) $(call capture_inputs,$*),\
	    $(call tree_env,$*) $(call capture_env,$*)$(PNR) flow/cts.tcl)
	$(call stage_reports,$*,4_cts)

# Global route, and the judgement before detailed routing
grt-%: cts-%
	$(call stage,$*,grt,$(BUILD)/$*/4_cts.odb flow/grt.tcl flow/repair.tcl $(call tree_inputs,$*),\
	    $(call tree_env,$*) $(PNR) flow/grt.tcl)
	$(call stage_reports,$*,5_1_grt)
judge-%: grt-%
	@cat $(BUILD)/$*/reports/grt_judge.rpt
	@grep -q "^judge: pass" $(BUILD)/$*/reports/grt_judge.rpt || \
	    { echo "$*: global route judged not ready for detailed routing"; exit 1; }

# Detailed route
route-%: judge-%
	$(call stage,$*,route,$(BUILD)/$*/5_1_grt.odb flow/route.tcl flow/extraction.tcl flow/repair.tcl $(call tree_inputs,$*),\
	    $(call tree_env,$*) $(PNR) flow/route.tcl)
	$(call stage_reports,$*,5_2_route)

# The routed layout must have no violation, no net left open and no negative slack.
check-route-%: route-%
	@cat $(BUILD)/$*/reports/route_judge.rpt
	@grep -q "^judge: pass" $(BUILD)/$*/reports/route_judge.rpt || \
	    { echo "$*: the routed layout has violations, open nets or negative slack"; exit 1; }

# Hold in capture on the routed wires, at the top
# Routing and the repairs in func took up to 0.17 ns from the hold that the clock-tree stage left
# on the paths from the scan inputs into the lanes.
routed_$(LANE) := 5_2_route
routed_$(TOP) := 5_3_capture
capture-$(LANE): route-$(LANE)
capture-$(TOP): route-$(TOP)
	$(call stage,$(TOP),capture,$(BUILD)/$(TOP)/5_2_route.odb $(BUILD)/$(TOP)/5_2_route.spef flow/$(TOP)/route_capture.tcl \
	    flow/extraction.tcl flow/repair.tcl $(call tree_inputs,$(TOP)) $(call capture_inputs,$(TOP)),\
	    $(call tree_env,$(TOP)) $(call capture_env,$(TOP))$(PNR) flow/$(TOP)/route_capture.tcl)

# Fillers and the final DEF
fill-%: capture-%
	$(call stage,$*,fill,$(BUILD)/$*/$(routed_$*).odb flow/fill.tcl flow/spares.tcl flow/$*/settings.tcl,\
	    $(call pnr_env,$*,) ROUTED=$(routed_$*) $(PNR) flow/fill.tcl)

# GDS, with the lane's own at the top
LANE_GDS := $(BUILD)/$(LANE)/6_final.gds
gds-$(TOP): gds-$(LANE)
gds-%: fill-%
	$(call stage,$*,gds,$(BUILD)/$*/6_final.def flow/gds.py $(if $(filter $(TOP),$*),$(LANE_GDS) $(LANE_LEF)),\
	    env LEVEL=$* RESULTS=$(BUILD)/$* LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) klayout -zz -r flow/gds.py)
gds: gds-$(LANE) gds-$(TOP)

# Flat timing across the hierarchy
# Both levels' netlists and parasitics of one stage, by default the latest that both have reached,
# in every mode at the slow and fast corners. The top's capture stage goes with the lane's routed
# one. A worst slack below minus SLACK_LIMIT (ns), or an endpoint that no clock times, fails. The
# runs of a target go side by side and share THREADS, because each spends half its time reading
# SPEF on one thread.
FLAT_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_capture
FLAT_MODES := func bist shift capture
FLAT_CORNERS ?= slow fast
flat_lane_stage = $(if $(filter 5_3_capture,$1),$(routed_$(LANE)),$1)
flat_reached = $(foreach stage,$(FLAT_STAGES),$(if $(and $(wildcard $(BUILD)/$(LANE)/$(call flat_lane_stage,$(stage)).spef),$(wildcard $(BUILD)/$(TOP)/$(stage).spef)),$(stage)))
FLAT_STAGE ?= $(lastword $(flat_reached))
SLACK_LIMIT ?= 0
FLAT_THREADS ?= $(THREADS)
flat_log = $(BUILD)/flat_timing/$(FLAT_STAGE)_$1_$2.log
flat_runs = $(MAKE) --no-print-directory -j$(words $1) FLAT_THREADS=$(shell expr $(THREADS) / $(words $1) \| 1) $(addprefix flat-run-,$1)
flat_lines = grep -h -e "^flat_timing" -e "^Error" $(flat_log)
flat_report = $(flat_lines); grep -qx "exit status 0" $(flat_log) || status=1
flat_stage_reached = @test -n "$(FLAT_STAGE)" || { echo "$@: no stage that both levels have reached"; exit 1; }

# One run, named MODE-CORNER or CASE-CORNER, which writes its exit status into its log
flat-run-%: flat_mode = $(firstword $(subst -, ,$*))
flat-run-%: flat_corner = $(lastword $(subst -, ,$*))
flat-run-%:
	@mkdir -p $(BUILD)/flat_timing; \
	{ env BUILD=$(BUILD) STAGE=$(FLAT_STAGE) LANE_STAGE=$(call flat_lane_stage,$(FLAT_STAGE)) MODE=$(flat_mode) \
	    CORNER=$(flat_corner) SLACK_LIMIT=$(SLACK_LIMIT) LIB_FILES="$(CELL_LIB_$(flat_corner)) $(SRAM_LIB_$(flat_corner))" \
	    SDC_FILES="$(or $(bad_flat_sdc_$(flat_mode)),$(call sdc_files,$(TOP),$(flat_mode)))" \
	    $(FLAT_STA) scripts/flat_timing.tcl; echo "exit status $$?"; } > $(call flat_log,$(flat_mode),$(flat_corner)) 2>&1

.PHONY: $(addprefix flat-timing-,$(FLAT_MODES))
$(addprefix flat-timing-,$(FLAT_MODES)): flat-timing-%:
	$(flat_stage_reached)
	@status=0; \
	$(call flat_runs,$(addprefix $*-,$(FLAT_CORNERS))); \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_report,$*,$(corner));) \
	exit $$status
flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do $(MAKE) --no-print-directory flat-timing-$$mode || status=1; done; \
	exit $$status

# The same on inputs that must fail, at the slow corner: a core clock that no layout meets in func,
# a scan clock shorter than the tester's port budgets in shift, test_mode held low in capture,
# which leaves every register behind the group clock muxes without a clock, and the lanes' scan
# ports counted in shift from the scan clock ahead of the slot gates, which the lanes' flops share
# only up to the clock trunk
bad_flat_sdc_tight_clock := tests/cases/tight_clock/mission_clocks.sdc constraints/$(TOP)/func.sdc constraints/$(TOP)/mission_ports.sdc
bad_flat_sdc_tight_scan_clock := tests/cases/tight_scan_clock/test_clocks.sdc constraints/$(TOP)/shift.sdc constraints/$(TOP)/test_ports.sdc
bad_flat_sdc_test_mode_low := constraints/$(TOP)/test_clocks.sdc tests/cases/test_mode_low/capture.sdc constraints/$(TOP)/test_ports.sdc
bad_flat_sdc_unshared_reference := constraints/$(TOP)/test_clocks.sdc constraints/$(TOP)/shift.sdc tests/cases/unshared_reference/test_ports.sdc
BAD_FLAT_CASES := tight_clock tight_scan_clock test_mode_low unshared_reference
bad_flat_case = log=$(call flat_log,$1,slow); \
    if ! grep -qx "exit status 0" $$log && grep -q "^flat_timing .* untimed: " $$log && grep -q "^flat_timing .* $3: .*FAIL" $$log; then \
        echo "flat-timing-bad: $1 failed $3 in $2, as it must"; \
    else echo "flat-timing-bad: $1 did not fail $3 in $2"; failed=1; fi
flat-timing-bad:
	$(flat_stage_reached)
	@failed=0; \
	$(call flat_runs,$(addsuffix -slow,$(BAD_FLAT_CASES))); \
	$(foreach case,$(BAD_FLAT_CASES),$(call flat_lines,$(case),slow);) \
	$(call bad_flat_case,tight_clock,func,setup); \
	$(call bad_flat_case,tight_scan_clock,shift,setup); \
	$(call bad_flat_case,test_mode_low,capture,untimed); \
	$(call bad_flat_case,unshared_reference,shift,hold); \
	exit $$failed

# Pictures of the final layouts, small enough for the README
pictures: runs/final_$(LANE).png runs/final_$(TOP).png
runs/final_%.png: $(BUILD)/%/6_final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$* RESULTS=$(BUILD)/$* STAGE=6_final LANE_LEF=$(LANE_LEF) openroad -no_splash -exit flow/picture.tcl
	convert $(BUILD)/$*/6_final.png -colors 64 $@

# Placement of each level with its spare clusters framed
spare-pictures: runs/spare_cells_$(LANE).png runs/spare_cells_$(TOP).png
runs/spare_cells_%.png: $(BUILD)/%/3_place.def flow/spare_picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$* RESULTS=$(BUILD)/$* LANE_LEF=$(LANE_LEF) openroad -no_splash -exit flow/spare_picture.tcl
	convert $(BUILD)/$*/spare_cells.png -colors 64 $@

# Map of the crowded places of a level's last global route, over its blocks
congestion-%: $(BUILD)/%/reports/grt_congestion.rpt scripts/congestion_map.py
	python3 scripts/congestion_map.py $< $(BUILD)/$*/3_place.def \
	    $(if $(filter $(TOP),$*),$(LANE_LEF),$(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef) -o $(BUILD)/$*/reports/grt_congestion.svg
	convert $(BUILD)/$*/reports/grt_congestion.svg -colors 32 $(BUILD)/$*/reports/grt_congestion.png

# Nets in each channel of the lane column, from the global route
channels: $(BUILD)/$(TOP)/5_1_grt.odb scripts/write_guides.tcl scripts/channel_nets.py
	env DB=$(BUILD)/$(TOP)/5_1_grt.odb GUIDES=$(BUILD)/$(TOP)/reports/5_1_grt.guide $(PNR) scripts/write_guides.tcl > $(BUILD)/$(TOP)/logs/guides.log 2>&1
	python3 scripts/channel_nets.py $(BUILD)/$(TOP)/reports/5_1_grt.guide $(BUILD)/$(TOP)/3_place.def $(LANE_LEF) \
	    --report $(BUILD)/$(TOP)/reports/channels.rpt --nets $(BUILD)/$(TOP)/reports/channel_nets.txt

# Reference model
model:
	bash model/run.sh

# Sign-off, every level in order
# The configurations find the layouts and the lane's views under the build folder given to them.
# The project's own checks of the layouts and netlists follow, and every part runs before the
# verdict, so that one miss does not hide the others.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv. Sign-off refuses --release in the
# same run, so a release is judged by a second run with SIGNOFF_FLAGS=--release on the recorded
# commit.
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS)
PROJECT_CHECKS := equiv check-power-sources check-floorplan flat-timing check-stagger check-hold-buffers sims ir-shift \
    check-views check-chains
signoff: gds views
	@status=0; \
	$(SIGNOFF) --out $(BUILD)/signoff/$(LANE) signoff/$(LANE).toml || status=1; \
	$(SIGNOFF) --out $(BUILD)/signoff/$(TOP) signoff/$(TOP).toml || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check FAILED"; }; \
	done; \
	exit $$status

# Constraints and taps on the placed layouts
early: early-$(LANE) early-$(TOP)
early-%: place-%
	$(SIGNOFF) --out $(BUILD)/signoff/$*.early --early $(BUILD)/$*/3_place.def signoff/$*.toml

# Equivalence of each level's last netlist with its RTL
# The lanes are boxes at the top. The scan outputs are left out, as the RTL ties them.
EQUIV_CLOCKS_$(LANE) := clk
EQUIV_CLOCKS_$(TOP) := core_clk fabric_clk scan_clk
LAYOUT_NETLISTS := 3_place 4_cts 5_1_grt 5_2_route 6_final
last_netlist = $(lastword $(wildcard $(foreach stage,$(LAYOUT_NETLISTS),$(BUILD)/$1/$(stage).v)))
synth_dirs_$(LANE) := $(BUILD)/$(LANE)/synth
synth_dirs_$(TOP) := $(BUILD)/$(TOP)/synth_shell $(BUILD)/$(TOP)/synth_core
equiv: equiv-$(LANE) equiv-$(TOP)
equiv-%:
	@test -n "$(call last_netlist,$*)" || { echo "$*: no netlist from the layout yet"; exit 1; }
	$(call stage,$*,equiv,$(call last_netlist,$*) $(BUILD)/$*/synth/synth.v $(call rtl_files,$*) $(EQUIV_SCRIPT),\
	    env LEVEL=$* NETLIST=$(call last_netlist,$*) SYNTH_DIR="$(synth_dirs_$*)" OUT=$(BUILD)/$*/equiv \
	    RTL_FILES="$(call rtl_files,$*)" LIB_FILES="$(CELL_LIB_slow) $(if $(filter $(LANE),$*),$(SRAM_LIB_slow))" \
	    BLACKBOXES="$(if $(filter $(TOP),$*),$(LANE))" CLOCKS="$(EQUIV_CLOCKS_$*)" CONSTANTS=scan_en REMOVED_PORTS=scan_out \
	    $(EQUIV))
	@tail -1 $(BUILD)/$*/logs/equiv.log

# Power sources of the top's sign-off configuration, from the supply taps that its grid writes
.PHONY: power-sources check-power-sources
power-sources: floorplan-$(TOP)
	python3 scripts/power_sources.py $(BUILD)/$(TOP)/supply_taps.txt signoff/$(TOP).toml
check-power-sources: floorplan-$(TOP)
	@python3 scripts/power_sources.py --check $(BUILD)/$(TOP)/supply_taps.txt signoff/$(TOP).toml

# Floorplan and scan targets on the placed layouts, and a case that must fail them
check_floorplan = env LEVEL=$(strip $1) DEF=$(strip $2) CHAINS="$(strip $3)" SETTINGS=$(strip $4) LANE_LEF=$(LANE_LEF) \
    openroad -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: check-floorplan-$(LANE) check-floorplan-$(TOP)
check-floorplan-$(LANE): place-$(LANE)
	$(call check_floorplan,$(LANE),$(BUILD)/$(LANE)/3_place.def,$(BUILD)/$(LANE)/scan_chains.txt,flow/$(LANE)/settings.tcl)
check-floorplan-$(TOP): place-$(TOP)
	$(call check_floorplan,$(TOP),$(BUILD)/$(TOP)/3_place.def,$(BUILD)/$(TOP)/scan_chains.txt $(BUILD)/$(LANE)/scan_chains.txt,\
	    flow/$(TOP)/settings.tcl)
check-floorplan-bad:
	@$(call check_floorplan,$(LANE),tests/cases/bad_floorplan/lane.def,tests/cases/bad_floorplan/scan_chains.txt,\
	    tests/cases/bad_floorplan/settings.tcl) > $(BUILD)/check_floorplan_bad.log 2>&1; status=$$?; \
	grep "^check_floorplan" $(BUILD)/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^check_floorplan vpu_lane: .* [1-9][0-9]* failed" $(BUILD)/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: the bad floorplan failed the check, as it must"; \
	else echo "check-floorplan-bad: the check did not fail the bad floorplan on its own items"; exit 1; fi

# Floorplan of the final layouts against a release's final DEFs (RELEASE_DEFS="LANE_DEF TOP_DEF"),
# and a pair that must differ on a moved pin and a flipped macro
.PHONY: compare-floorplan compare-floorplan-bad
compare-floorplan: gds
	@test $(words $(RELEASE_DEFS)) -eq 2 || { echo "compare-floorplan: give RELEASE_DEFS=\"LANE_DEF TOP_DEF\""; exit 1; }
	@status=0; \
	python3 scripts/compare_floorplan.py --level $(LANE) $(word 1,$(RELEASE_DEFS)) $(BUILD)/$(LANE)/6_final.def || status=1; \
	python3 scripts/compare_floorplan.py --level $(TOP) $(word 2,$(RELEASE_DEFS)) $(BUILD)/$(TOP)/6_final.def || status=1; \
	exit $$status
MOVED_PIN := tests/cases/floorplan_moved_pin
compare-floorplan-bad:
	@python3 scripts/compare_floorplan.py --level $(LANE) $(MOVED_PIN)/release.def $(MOVED_PIN)/new.def \
	    > $(BUILD)/compare_floorplan_bad.log 2>&1; status=$$?; cat $(BUILD)/compare_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q "macros DIFFER" $(BUILD)/compare_floorplan_bad.log && \
	    grep -q "pins DIFFER" $(BUILD)/compare_floorplan_bad.log; then \
	    echo "compare-floorplan-bad: the moved pin and the flipped macro failed the comparison, as they must"; \
	else echo "compare-floorplan-bad: the comparison did not fail the moved pin and the flipped macro"; exit 1; fi

# Continuous integration
# Every step runs, and the last line counts them. A step that fails is open, not failed, where
# signoff/pending has a row under its name, and such a row fails once its step passes. The proofs
# of CI_BESIDE_STEPS read only the RTL and take three cores, so they run one after the other beside
# the main list from its start, and are counted after it.
CI_STEPS := signoff-quick-$(LANE) signoff-quick-$(TOP) \
    gds-$(LANE) check-route-$(LANE) gds-$(TOP) check-route-$(TOP) equiv-$(LANE) equiv-$(TOP) \
    early-$(LANE) early-$(TOP) check-power-sources check-floorplan-$(LANE) check-floorplan-$(TOP) check-floorplan-bad compare-floorplan-bad \
    flat-timing flat-timing-bad views check-views check-views-bad check-stagger check-stagger-bad \
    check-stagger-long-high check-stagger-scan-en-bad check-hold-buffers check-hold-buffers-bad sims sim-cases \
    ir-shift ir-shift-bad ir-shift-short-taps check-chains check-chains-bad bench-width \
    prove-mutants prove-mutants-bad check-march-guard-bad sim-mutants check-store-wait check-store-wait-bad \
    check-store-order-bad bench-order-bad bench-chain-bad bench-chain-stalls-bad bench-chain-offsets bench-readback-bad bench-push-faults bench-store-hold-bad bench-seeds-ci sim-bist-rtl sim-case-bist-stuck-cell-rtl
CI_BESIDE_STEPS := prove-store-wait prove-store-wait-bad
CI_BESIDE := $(BUILD)/ci_beside
PENDING := signoff/pending
ci:
	@rm -rf $(CI_BESIDE); mkdir -p $(CI_BESIDE); \
	( for step in $(CI_BESIDE_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_BESIDE)/$$step.log 2>&1; then result=0; else result=1; fi; \
	    echo "$$result $$(($$(date +%s) - start))" > $(CI_BESIDE)/$$step.result; \
	done ) & beside=$$!; \
	passed=0; open=0; failed=0; \
	tally() { \
	    listed=0; grep -q "^$$1[[:space:]]" $(PENDING) 2> /dev/null && listed=1; \
	    if [ $$2 -eq 0 ]; then \
	        if [ $$listed -eq 1 ]; then failed=$$((failed + 1)); echo "ci: $$1 passed, but $(PENDING) still lists it $$3"; \
	        else passed=$$((passed + 1)); echo "ci: $$1 passed $$3"; fi; \
	    elif [ $$listed -eq 1 ]; then open=$$((open + 1)); echo "ci: $$1 open, as $(PENDING) lists $$3"; \
	    else failed=$$((failed + 1)); echo "ci: $$1 FAILED $$3"; fi; \
	}; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=0; else result=1; fi; \
	    tally $$step $$result "($$(($$(date +%s) - start)) s)"; \
	done; \
	wait $$beside; \
	for step in $(CI_BESIDE_STEPS); do \
	    cat $(CI_BESIDE)/$$step.log 2> /dev/null; \
	    if read result took < $(CI_BESIDE)/$$step.result 2> /dev/null; then \
	        tally $$step $$result "($$took s, beside the main list)"; \
	    else tally $$step 1 "(no result)"; fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

signoff-quick-%:
	$(SIGNOFF) --out $(BUILD)/signoff/$*.quick --only lock,design,bench,mutants,coverage signoff/$*.toml
signoff-function-%:
	$(SIGNOFF) --out $(BUILD)/signoff/$*.function --only lock,design,bench signoff/$*.toml

clean:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP)

include scripts/checks.mk
include scripts/sims.mk
include scripts/views.mk
include scripts/ir_shift.mk
include scripts/handoff.mk
include scripts/bench_width.mk
include scripts/count_width.mk
include scripts/bench_cases.mk
include scripts/bench_seeds.mk
include scripts/eco.mk
-include scripts/eco_checks.mk
