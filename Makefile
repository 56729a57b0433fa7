# DESIGN
TOP := voghera_enc
DESIGN_JSON := design.json
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
endif
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# KIT
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CORNER := SS
VTS := LVT RVT SLVT
MACROS := fakeram7_128x64 fakeram_256x64 fakeram7_64x28
CELL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(CORNER)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(CORNER)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(CORNER)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(CORNER)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(CORNER)_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES := $(CELL_LIBS) $(MACRO_LIBS)
SLOW_LIB_FILES := $(LIB_FILES)
FAST_LIB_FILES := $(subst _$(CORNER)_,_FF_,$(CELL_LIBS)) $(MACRO_LIBS)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

# BUILD
BUILD := build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
THREADS ?= 4
NETLIST := $(BUILD)/1_synth.v
PLACED := $(BUILD)/3_2_detail_place
PICTURE := runs/$(TOP)_layout.png

export DESIGN_TOP := $(TOP)
export PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE_CELLS THREADS NETLIST SLOW_LIB_FILES FAST_LIB_FILES
export SDC_FILE := $(FUNC_SDC)

include tools/tools.mk
include tools/views.mk

FLOW_COMMON := flow/config.tcl flow/checks.tcl flow/open_design.tcl $(FUNC_SDC) tools/tools.mk

.PHONY: all ci synth floorplan place ci-flow modes-check floorplan-check early picture clean-flow FORCE
all: gds handoff handoff-eco1 handoff-spares handoff-eco2 handoff-eco3

synth: $(NETLIST)
floorplan: $(BUILD)/2_2_scan.odb
place: $(PLACED).odb

$(LOGS) $(REPORTS) $(STAMPS):
	@mkdir -p $@

FORCE:

# A stage is redone only when the hash of its inputs changes: each stamp is rewritten by
# flow/stamp.sh only when its content does. The log of a stage stays in $(LOGS); on a
# failure its tail is printed and make stops.
define run_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(REPORTS)/$(1)_ $(3) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# SYNTHESIS
$(STAMPS)/1_synth: FORCE tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) | $(STAMPS) $(LOGS) $(REPORTS)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS)

$(NETLIST): $(STAMPS)/1_synth
	$(call run_stage,1_synth,,RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))
	@grep -h "^cells\|^registers\|^area" $(REPORTS)/1_synth_results.rpt | tr '\n' ' '
	@awk '/_ASAP7_75t_/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } END { printf "SLVT %.1f%%\n", 100 * slvt / cells }' $@

# FLOORPLAN AND POWER GRID
$(STAMPS)/2_1_floorplan: FORCE $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LIB_FILES) $(LEF_FILES)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,2_1_floorplan,,$(PNR_RUN) flow/floorplan.tcl)

# SCAN FLOP SWAP
$(STAMPS)/2_2_scan: FORCE $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan
	$(call run_stage,2_2_scan,$(BUILD)/2_1_floorplan.odb,$(PNR_RUN) flow/scan_swap.tcl)

# GLOBAL PLACEMENT AND SCAN STITCHING
$(STAMPS)/3_1_global_place: FORCE $(BUILD)/2_2_scan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place
	$(call run_stage,3_1_global_place,$(BUILD)/2_2_scan.odb,$(PNR_RUN) flow/global_place.tcl)

# REPAIR, DETAILED PLACEMENT AND TIMING
$(STAMPS)/3_2_detail_place: FORCE $(BUILD)/3_1_global_place.odb $(FLOW_COMMON) flow/detail_place.tcl flow/report_timing.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(PLACED).odb: $(STAMPS)/3_2_detail_place
	$(call run_stage,3_2_detail_place,$(BUILD)/3_1_global_place.odb,$(PNR_RUN) flow/detail_place.tcl)
	@cat $(REPORTS)/3_2_detail_place_timing_summary.rpt

# CLOCK TREES AND REPAIR
BACK_END := flow/config.tcl flow/route_config.tcl flow/checks.tcl flow/back_end_checks.tcl flow/open_corners.tcl flow/hold_repair.tcl $(FUNC_SDC) tools/tools.mk
CLOCKED := $(BUILD)/4_cts
GLOBAL_ROUTED := $(BUILD)/5_1_global_route
ROUTED := $(BUILD)/5_2_route
ECO := $(BUILD)/5_3_eco
FINAL := $(BUILD)/6_final

.PHONY: cts global-route route eco final gds timing-signoff routed-picture
cts: $(CLOCKED).odb
global-route: $(GLOBAL_ROUTED).odb
route: $(ROUTED).odb
eco: $(ECO).odb
final: $(FINAL).odb
gds: $(FINAL).gds

$(STAMPS)/4_cts: FORCE $(PLACED).odb $(BACK_END) flow/cts.tcl flow/report_clocks.tcl flow/report_corners.tcl flow/report_timing.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(FAST_LIB_FILES)

$(CLOCKED).odb: $(STAMPS)/4_cts
	$(call run_stage,4_cts,$(PLACED).odb,$(PNR_RUN) flow/cts.tcl)
	@cat $(REPORTS)/4_cts_timing_summary.rpt $(REPORTS)/4_cts_clocks.rpt

# GLOBAL ROUTE
$(STAMPS)/5_1_global_route: FORCE $(CLOCKED).odb $(BACK_END) flow/global_route.tcl flow/report_corners.tcl flow/report_timing.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(GLOBAL_ROUTED).odb: $(STAMPS)/5_1_global_route
	$(call run_stage,5_1_global_route,$(CLOCKED).odb,$(PNR_RUN) flow/global_route.tcl)
	@cat $(REPORTS)/5_1_global_route_timing_summary.rpt

# DETAILED ROUTE
$(STAMPS)/5_2_route: FORCE $(GLOBAL_ROUTED).odb $(BACK_END) flow/detail_route.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ROUTED).odb: $(STAMPS)/5_2_route
	$(call run_stage,5_2_route,$(GLOBAL_ROUTED).odb,$(PNR_RUN) flow/detail_route.tcl)

# ROUTED ECO
# The routed wires are extracted and only what still misses is repaired, routed incrementally.
# With nothing missing the routed database passes on unchanged.
$(STAMPS)/5_3_eco: FORCE $(ROUTED).odb $(BACK_END) flow/eco.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO).odb: $(STAMPS)/5_3_eco
	$(call run_stage,5_3_eco,$(ROUTED).odb,$(PNR_RUN) flow/eco.tcl)

# FILL AND FINAL DATABASE
$(STAMPS)/6_final: FORCE $(ECO).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FINAL).odb: $(STAMPS)/6_final
	$(call run_stage,6_final,$(ECO).odb,$(PNR_RUN) flow/final.tcl)
	@cat $(REPORTS)/6_final_timing_summary.rpt $(REPORTS)/6_final_clocks.rpt

# GDS
# The cells' layouts are merged in as instances, with the platform's layer map.
PYTHON_EXE ?= python3
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL).gds: $(FINAL).odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -5 $(LOGS)/6_gds.log; echo "gds: FAILED, see $(LOGS)/6_gds.log"; exit 1; }
	@tail -1 $(LOGS)/6_gds.log

# SIGN-OFF
SIGNOFF := build/signoff

# Release 1.0 (make signoff-base): the whole sign-off run, the hand-off views with their checks
# (the context check against that run, and the lane check from the hand-off folder), then the
# project's own checks on the same layout with that run's extracted parasitics. Each step runs
# even after one has failed, and any failure fails the target. SIGNOFF_FLAGS takes --release or
# --record. make signoff-eco1, for release 1.1, follows the ECO's stages below, make
# signoff-spares, for release 1.2, the spare cells' stage, make signoff-eco2, for release 1.3,
# the first metal-only change, and make signoff, for release 1.4, the second.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff-base

signoff-base: $(FINAL).gds
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF)/full || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-context SIGNOFF_RUN=$(SIGNOFF)/full || status=1; \
	$(MAKE) --no-print-directory handoff-skew || status=1; \
	$(MAKE) --no-print-directory checks SPEF_SS=$(SIGNOFF)/full/parasitics/SS.spef \
	  SPEF_FF=$(SIGNOFF)/full/parasitics/FF.spef || status=1; \
	exit $$status

timing-signoff: $(FINAL).gds
	signoff run signoff/$(TOP).toml -j $(THREADS) --only slack,electrical,clocks --out $(SIGNOFF)/timing_only

routed-picture: runs/$(TOP)_routed.png

runs/$(TOP)_routed.png: $(FINAL).odb flow/picture_routed.tcl
	@DEF=$(FINAL).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_routed.tcl \
	  > $(LOGS)/picture_routed.log 2>&1 || { tail -5 $(LOGS)/picture_routed.log; exit 1; }
	@echo "picture: $@"

# CHECKS
# The flow through placement stops on its own checks (constraints, macros, supplies and legal
# placement). These read the shift constraints on the placed design and hold it to the
# floorplan and scan targets.
ci-flow: place modes-check floorplan-check

modes-check: $(PLACED).odb $(SHIFT_SDC) flow/check_modes.tcl
	$(call run_stage,3_3_shift_mode,$(PLACED).odb,SHIFT_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/check_modes.tcl)
	@cat $(REPORTS)/3_3_shift_mode_timing_summary.rpt

floorplan-check: $(PLACED).odb checks/floorplan_check.tcl flow/config.tcl
	@DEF=$(PLACED).def QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit checks/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|floorplan check)" $(LOGS)/floorplan_check.log; \
	  grep -q "^floorplan check: PASS" $(LOGS)/floorplan_check.log && test $$status -eq 0

# Sign-off's early run on the placed design, with the project's sign-off configuration
early: $(PLACED).odb
	signoff run signoff/$(TOP).toml --early $(PLACED).def

# PICTURE
picture: $(PICTURE)

$(PICTURE): $(FINAL).odb flow/picture.tcl
	@DEF=$(FINAL).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

clean-flow:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# Every step runs even after one has failed, so that a run reports all of them.
CI := build/ci
CI_STEPS := model unit function eco1-function spares-function eco2-function eco3-function ci-flow equiv early
comma := ,

.PHONY: model unit function equiv

ci:
	@begin=$$(date +%s); failed=""; passed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
	  else failed="$$failed $$step"; verdict=FAILED; fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: all steps took $$(( $$(date +%s) - begin )) s"; \
	test -z "$$failed" || echo "ci: failed:$$failed"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# Reference model self-check, and the test cases against what it generates
model:
	python3 model/voghera_model.py check

# UNIT BENCHES
# A bench passes when the simulator exits with 0 and its last verdict line is UNIT PASS. UNIT_ROOT
# names another copy of the sources, whose benches then run from its root.
UNIT := $(CI)/unit
UNIT_ROOT ?= .
UNIT_BENCHES = $(sort $(basename $(notdir $(wildcard $(UNIT_ROOT)/tb/unit/*_tb.sv))))

unit:
	@test -n "$(UNIT_BENCHES)" || { echo "unit: no benches in $(UNIT_ROOT)/tb/unit"; exit 1; }
	@mkdir -p $(UNIT)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(abspath $(UNIT))/$$bench.log; \
	  if [ ! -f $(UNIT_ROOT)/tb/unit/$$bench.f ]; then \
	    echo "$$bench: FAILED, no file list $(UNIT_ROOT)/tb/unit/$$bench.f"; failed=$$((failed + 1)); continue; \
	  fi; \
	  status=0; \
	  ( cd $(UNIT_ROOT) && timeout 600 $(SIM_RUN) -f tb/unit/$$bench.f --top $$bench ) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q '^UNIT FAIL' $$log \
	     && grep -E '^UNIT (PASS|FAIL)' $$log | tail -1 | grep -q '^UNIT PASS'; then \
	    echo "$$bench: $$(grep '^UNIT PASS' $$log | tail -1)"; \
	  else \
	    tail -5 $$log; echo "$$bench: FAILED (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$(( $(words $(UNIT_BENCHES)) - failed )) of $(words $(UNIT_BENCHES)) benches passed"; \
	test $$failed -eq 0

# FUNCTION
# Coverage counts from RTL freeze on. MUTANTS=0 leaves the mutants out, for a quick run while
# the bench is being changed.
MUTANTS ?= 1
FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/ci

# EQUIVALENCE
# The placed, scan-stitched netlist against the RTL, with the SRAMs compared at their pins.
# Scan inputs are held at their functional values and the scan outputs, which only the chains
# drive, are left out of both sides. Tap cells carry no logic.
EQUIV_DIR := $(CI)/equiv
EQUIV_NETLIST := $(PLACED).v
EQUIV_CLOCKS := $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON) 2>/dev/null)
EQUIV_HELD := scan_enable=0 test_mode=0
EQUIV_REMOVED := scan_out
EQUIV_IGNORED := TAPCELL_ASAP7_75t_R
EQUIV_BUDGET := 1800

equiv: $(PLACED).odb
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: no clocks, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@RTL_FILES="$(RTL_FILES)" EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) \
	  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HELD="$(EQUIV_HELD)" EQUIV_REMOVED="$(EQUIV_REMOVED)" \
	  EQUIV_IGNORED="$(EQUIV_IGNORED)" EQUIV_BUDGET=$(EQUIV_BUDGET) $(EQUIV_RUN)

# OWN CHECKS
# Targets that sign-off does not measure. Each check prints PASS or FAIL lines with its figures
# and a verdict, and fails when it cannot run. The layout checks read the latest stage; until a
# clock tree is built, the timing checks see the placed clock nets, propagated. SPEF_SS and
# SPEF_FF put extracted parasitics in place of the placement estimate.
CHECKS := build/checks
CHECK_TIMEOUT := 1800
CHECK_STAGE = $(basename $(lastword $(PLACED).odb $(wildcard $(CLOCKED).odb $(GLOBAL_ROUTED).odb $(ROUTED).odb $(FINAL).odb)))
CHECK_NETLIST = $(lastword $(PLACED).v $(wildcard $(CLOCKED).v $(GLOBAL_ROUTED).v $(ROUTED).v $(FINAL).v))
SCAN_CHAINS := $(BUILD)/3_1_global_place_scan_chains.txt
CHECK_SYNTH = $(NETLIST)
CHECK_DESIGN = $(DESIGN_JSON)
CHECK_BENCH = tb/voghera_enc_tb.sv
SCAN_SPARE_PREFIX =
SPEF_SS ?=
SPEF_FF ?=
CHECK_TARGETS := check-window check-skew check-slvt check-utilization check-latency check-x check-scan

.PHONY: checks checks-bad-inputs $(CHECK_TARGETS)

# Every check runs even after one has failed.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "checks: failed:$$failed"; exit 1; }; \
	echo "checks: all $(words $(CHECK_TARGETS)) passed"

$(CHECKS):
	@mkdir -p $@

# $(call timing_check,SCRIPT) runs the script at SS and at FF, each corner in a session of its own.
define timing_check
	@failed=0; \
	for corner in SS FF; do \
	  case $$corner in \
	    SS) libs="$(SLOW_LIB_FILES)"; spef="$(SPEF_SS)" ;; \
	    FF) libs="$(FAST_LIB_FILES)"; spef="$(SPEF_FF)" ;; \
	  esac; \
	  log=$(CHECKS)/$(1)_$$corner.log; status=0; \
	  DESIGN=$(CHECK_STAGE).odb SDC_FILE=$(FUNC_SDC) CORNER=$$corner LIB_FILES="$$libs" SPEF_FILE="$$spef" \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/$(1).tcl > $$log 2>&1 || status=$$?; \
	  grep -E "^(PASS|FAIL) |: (PASS|FAIL)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q ": PASS$$" $$log || grep -q "^FAIL" $$log; then \
	    echo "$(1) $$corner: failed with exit status $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

check-window: | $(CHECKS)
	$(call timing_check,lane_window)

check-skew: | $(CHECKS)
	$(call timing_check,clock_skew)

check-slvt:
	@python3 checks/slvt_share.py $(CHECK_STAGE).def

# The floorplan is held to the starting utilization, the latest stage to the limits by region.
check-utilization: | $(CHECKS)
	@failed=0; \
	for stage in $(BUILD)/2_1_floorplan $(CHECK_STAGE); do \
	  log=$(CHECKS)/utilization_$$(basename $$stage).log; status=0; \
	  DESIGN=$$stage.odb timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/utilization.tcl > $$log 2>&1 || status=$$?; \
	  grep -E "^(PASS|FAIL) |: (PASS|FAIL)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q ": PASS$$" $$log; then \
	    echo "utilization: failed with exit status $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

check-latency:
	@SIMULATE="$(SIM_CHECK) voghera_enc_tb" DESIGN_JSON=$(CHECK_DESIGN) BENCH=$(CHECK_BENCH) checks/decision_latency.sh

check-x:
	@SIMULATE="$(SIM_CHECK) reset_x_tb" SIM_NETLIST="$(SIM_NETLIST)" NETLIST=$(CHECK_SYNTH) DESIGN_JSON=$(CHECK_DESIGN) \
	  checks/reset_x.sh

check-scan:
	@SIMULATE="$(SIM_CHECK) scan_shift_tb $(SIM_NETLIST)" SPARE_PREFIX=$(SCAN_SPARE_PREFIX) \
	  checks/scan_shift.sh $(CHECK_NETLIST) $(SCAN_CHAINS)

# Load, one capture and unload of every chain. CAPTURE_FLOP names a flop that a change has joined
# to a chain; it must be loaded and read by shift and be the source of no unknown at the result
# flops of the bit packer that it feeds.
CAPTURE_FLOP =
CAPTURE_PACKER := u_bit_packer_1

.PHONY: check-capture check-properties

check-capture:
	@CHECK_BUILD=$(CHECKS)/capture SIMULATE="$(SIM_CHECK) scan_capture_tb $(SIM_NETLIST)" \
	  CAPTURE_FLOP=$(CAPTURE_FLOP) CAPTURE_PACKER=$(CAPTURE_PACKER) checks/scan_capture.sh $(CHECK_NETLIST) $(SCAN_CHAINS)

# Every bench run with the property checkers that PROPERTY_CHECKERS names bound into the design
PROPERTY_CHECKERS =

check-properties:
	@SIMULATE="$(SIM_CHECK) voghera_enc_tb" DESIGN_JSON=$(CHECK_DESIGN) CHECKERS=$(PROPERTY_CHECKERS) \
	  CHECK_BUILD=$(CHECKS)/properties checks/bench_properties.sh

# Each check must fail on a damaged copy of its input, made in $(CHECKS)/bad.
checks-bad-inputs:
	@STAGE=$(CHECK_STAGE) SCAN_NETLIST=$(CHECK_NETLIST) PNR_RUN="$(PNR_RUN)" SIM_CHECK="$(SIM_CHECK)" \
	  SIM_NETLIST="$(SIM_NETLIST)" checks/bad_inputs.sh

# ECO 1: DROPPED-TILE COUNTERS
# Release 1.1 is release 1.0 with a functional ECO. The release's RTL, bench and layout scripts
# stay as they are and still build its database. The RTL and bench change is a patch that is
# applied to a copy of the sources, and the layout change is a scripted stage on the release's
# routed database, followed by the release's own repair and fill stages.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/voghera_enc_eco1.patch
ECO1_SYNTH := $(ECO1)/synth/1_synth.v
ECO1_EDITS := $(ECO1)/eco_edits.tcl
ECO1_FUNCTIONAL := $(ECO1)/5_4_functional
ECO1_REPAIRED := $(ECO1)/5_5_repair
ECO1_FINAL := $(ECO1)/6_final
ECO1_LOGS := $(ECO1)/logs
ECO1_REPORTS := $(ECO1)/reports
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PREFIX := eco1_
ECO1_COPIED := design.json $(sort $(wildcard rtl/*.sv rtl/models/* tb/*.sv tb/*.sh tb/unit/* tests/cases/*))

.PHONY: eco1-src eco1-synth eco1 eco1-gds

eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_SYNTH)
eco1: $(ECO1_FINAL).odb
eco1-gds: $(ECO1_FINAL).gds

$(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_STAMPS):
	@mkdir -p $@

define run_eco_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(ECO1_REPORTS)/$(1)_ $(3) > $(ECO1_LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(ECO1_LOGS)/$(1).log; echo "$(1): FAILED, see $(ECO1_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Patched sources
# The copy's design file names its own sources, so that the sign-off of the ECO reads them.
$(ECO1_STAMPS)/src: FORCE $(ECO1_COPIED) $(ECO1_PATCH) | $(ECO1_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH) || { echo "eco1: the patch does not apply"; rm -rf $(ECO1_SRC); exit 1; }
	@python3 -c 'import json, sys; root = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  d["files"] = [root + f for f in d["files"]]; d["inc"] = [root + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [root + f for f in b["files"]]; b["inc"] = [root + f for f in b["inc"]]; \
	  b["data"] = [root + f for f in b["data"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO1_SRC)/
	@echo "eco1: patched sources in $(ECO1_SRC)"

# Synthesis of the patched RTL, with the release's script and settings
$(ECO1_STAMPS)/1_synth: FORCE $(ECO1_STAMPS)/src tools/synth.tcl $(FUNC_SDC) | $(ECO1_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS)

$(ECO1_SYNTH): $(ECO1_STAMPS)/1_synth $(ECO1_SRC)/design.json | $(ECO1_LOGS) $(ECO1_REPORTS)
	@mkdir -p $(dir $@)
	$(call run_eco_stage,1_synth,,NETLIST=$@ RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)" $(SYNTH_RUN))
	@grep -h "^cells\|^registers\|^area" $(ECO1_REPORTS)/1_synth_results.rpt | tr '\n' ' '; echo

# Cones that the layout must take: every register input, macro input and output port whose
# function differs between the release's netlist and the patched one, with the new registers.
$(ECO1_EDITS): $(NETLIST) $(ECO1_SYNTH) flow/eco_cones.py | $(ECO1_REPORTS)
	@python3 flow/eco_cones.py --old $(NETLIST) --new $(ECO1_SYNTH) --lef $(LEF_FILES) \
	  --liberty $(filter %.lib.gz %.lib,$(CELL_LIBS)) --prefix $(ECO1_PREFIX) --out $@ \
	  --report $(ECO1_REPORTS)/eco_cones.rpt || { rm -f $@; exit 1; }

# Functional edit on the routed database of the release
$(ECO1_STAMPS)/5_4_functional: FORCE $(ECO).odb $(ECO1_EDITS) $(SCAN_CHAINS) $(BACK_END) flow/eco_functional.tcl | $(ECO1_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO1_FUNCTIONAL).odb: $(ECO1_STAMPS)/5_4_functional | $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call run_eco_stage,5_4_functional,$(ECO).odb,ECO_EDITS=$(ECO1_EDITS) ECO_PREFIX=$(ECO1_PREFIX) SCAN_CHAINS=$(SCAN_CHAINS) $(PNR_RUN) flow/eco_functional.tcl)
	@grep "^eco:" $(ECO1_LOGS)/5_4_functional.log

# Repair of what then misses, and fill, as in the release's flow
$(ECO1_STAMPS)/5_5_repair: FORCE $(ECO1_FUNCTIONAL).odb $(BACK_END) flow/eco_repair.tcl | $(ECO1_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO1_REPAIRED).odb: $(ECO1_STAMPS)/5_5_repair
	$(call run_eco_stage,5_5_repair,$(ECO1_FUNCTIONAL).odb,ECO_CELLS=$(ECO1_REPORTS)/5_4_functional_cells.rpt $(PNR_RUN) flow/eco_repair.tcl)
	@grep "^eco repair:" $(ECO1_LOGS)/5_5_repair.log

$(ECO1_STAMPS)/6_final: FORCE $(ECO1_REPAIRED).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl | $(ECO1_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO1_FINAL).odb: $(ECO1_STAMPS)/6_final
	$(call run_eco_stage,6_final,$(ECO1_REPAIRED).odb,$(PNR_RUN) flow/final.tcl)
	@cat $(ECO1_REPORTS)/6_final_timing_summary.rpt $(ECO1_REPORTS)/6_final_clocks.rpt

$(ECO1_FINAL).gds: $(ECO1_FINAL).odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO1_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ > $(ECO1_LOGS)/6_gds.log 2>&1 \
	  || { tail -5 $(ECO1_LOGS)/6_gds.log; echo "gds: FAILED, see $(ECO1_LOGS)/6_gds.log"; exit 1; }
	@tail -1 $(ECO1_LOGS)/6_gds.log

# The frozen table of the ECO's sign-off names every start cell that the ECO removed and every
# register that it added. It is written from the stages' cell reports, and the committed copy
# must equal the one that this build gives.
ECO1_FROZEN := signoff/$(TOP)_eco1.frozen.toml

.PHONY: eco1-frozen eco1-frozen-check checks-eco1

eco1-frozen: $(ECO1)/frozen.toml

$(ECO1)/frozen.toml: $(ECO1_REPAIRED).odb $(ECO1_EDITS) flow/eco_frozen.py
	@python3 flow/eco_frozen.py --start $(ECO).def \
	  --cells $(ECO1_REPORTS)/5_4_functional_cells.rpt $(ECO1_REPORTS)/5_5_repair_cells.rpt \
	  --registers $(ECO1_EDITS) --out $@ || { rm -f $@; exit 1; }

eco1-frozen-check: $(ECO1)/frozen.toml
	@if cmp -s $< $(ECO1_FROZEN); then echo "eco1: $(ECO1_FROZEN) matches this build"; \
	else diff $(ECO1_FROZEN) $< | head -10; echo "eco1: $(ECO1_FROZEN) differs from $<, copy it after review"; exit 1; fi

# The project's own checks on the ECO's layout, its netlist, its scan chains and the patched
# sources.
ECO1_CHECK_SETTINGS := CHECKS=$(ECO1)/checks CHECK_STAGE=$(ECO1_FINAL) CHECK_NETLIST=$(ECO1_FINAL).v \
  SCAN_CHAINS=$(ECO1_FUNCTIONAL)_scan_chains.txt CHECK_SYNTH=$(ECO1_SYNTH) CHECK_DESIGN=$(ECO1_SRC)/design.json \
  CHECK_BENCH=$(ECO1_SRC)/tb/voghera_enc_tb.sv

checks-eco1: $(ECO1_FINAL).odb $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(ECO1_CHECK_SETTINGS)

# Release 1.1 (make signoff-eco1): the release's database, the ECO's stages, the whole sign-off run
# of the ECO's configuration, the hand-off views of the ECO's layout with their checks, and the
# project's own checks on that layout with that run's extracted parasitics. Each step runs even
# after one has failed, and any failure fails the target.
ECO1_SIGNOFF := $(SIGNOFF)/eco1
ECO1_HANDOFF := HANDOFF=$(ECO1)/handoff HANDOFF_FINAL=$(ECO1_FINAL) LOGS=$(ECO1)/handoff/logs \
  REPORTS=$(ECO1)/handoff/reports

.PHONY: signoff-eco1 handoff-eco1

# The views of release 1.1 alone, into build/eco1/handoff
handoff-eco1: $(ECO1_FINAL).gds
	@$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

signoff-eco1: $(ECO1_FINAL).gds
	@status=0; \
	$(MAKE) --no-print-directory eco1-frozen-check || status=1; \
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-context $(ECO1_HANDOFF) SIGNOFF_RUN=$(ECO1_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-skew $(ECO1_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory checks-eco1 SPEF_SS=$(ECO1_SIGNOFF)/parasitics/SS.spef \
	  SPEF_FF=$(ECO1_SIGNOFF)/parasitics/FF.spef || status=1; \
	exit $$status

# The patched sources of release 1.1: their unit benches, then lock, design and bench of the
# ECO's configuration.
.PHONY: eco1-function

eco1-function: $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO1_SRC) UNIT=$(CI)/eco1_unit
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_eco1

# SPARE CELLS
# Release 1.2 is release 1.1 with groups of spare cells for later metal-only changes. They are
# placed on the free sites of release 1.1's routed database before fill, with every release cell
# locked; the tie nets and the clock leaves that gain a spare flop are routed incrementally, and
# fill, the final report and the GDS merge follow as in the release's flow.
SPARES := build/spares
SPARES_PLAN := $(SPARES)/spare_plan.tcl
SPARES_PLACED := $(SPARES)/5_6_spares
SPARES_FINAL := $(SPARES)/6_final
SPARES_LOGS := $(SPARES)/logs
SPARES_REPORTS := $(SPARES)/reports
SPARES_STAMPS := $(SPARES)/stamps

.PHONY: spares spares-gds

spares: $(SPARES_FINAL).odb
spares-gds: $(SPARES_FINAL).gds

$(SPARES_LOGS) $(SPARES_REPORTS) $(SPARES_STAMPS):
	@mkdir -p $@

define run_spares_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(SPARES_REPORTS)/$(1)_ $(3) > $(SPARES_LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(SPARES_LOGS)/$(1).log; echo "$(1): FAILED, see $(SPARES_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Places of the groups, by query of the routed database
$(SPARES_STAMPS)/plan: FORCE $(ECO1_REPAIRED).odb flow/spare_plan.py flow/spares_config.tcl | $(SPARES_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LEF_FILES)

$(SPARES_PLAN): $(SPARES_STAMPS)/plan | $(SPARES_REPORTS)
	@python3 flow/spare_plan.py --def $(ECO1_REPAIRED).def --lef $(LEF_FILES) --config flow/spares_config.tcl \
	  --out $@ --report $(SPARES_REPORTS)/spare_plan.rpt || { rm -f $@; exit 1; }

$(SPARES_STAMPS)/5_6_spares: FORCE $(ECO1_REPAIRED).odb $(SPARES_PLAN) $(BACK_END) flow/spares_config.tcl flow/spares.tcl \
  flow/rerouted_nets.py | $(SPARES_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

# The nets rerouted are counted from the DEF before and after: the new tie nets and the
# release's nets whose wiring the router changed.
$(SPARES_PLACED).odb: $(SPARES_STAMPS)/5_6_spares | $(SPARES_LOGS) $(SPARES_REPORTS)
	$(call run_spares_stage,5_6_spares,$(ECO1_REPAIRED).odb,SPARE_PLAN=$(SPARES_PLAN) $(PNR_RUN) flow/spares.tcl)
	@grep "^spares:" $(SPARES_LOGS)/5_6_spares.log
	@python3 flow/rerouted_nets.py --before $(ECO1_REPAIRED).def --after $(SPARES_PLACED).def --new-prefix spare_ \
	  --report $(SPARES_REPORTS)/5_6_spares_nets.rpt --label spares || { rm -f $@; exit 1; }

$(SPARES_STAMPS)/6_final: FORCE $(SPARES_PLACED).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl | $(SPARES_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(SPARES_FINAL).odb: $(SPARES_STAMPS)/6_final
	$(call run_spares_stage,6_final,$(SPARES_PLACED).odb,$(PNR_RUN) flow/final.tcl)
	@cat $(SPARES_REPORTS)/6_final_timing_summary.rpt $(SPARES_REPORTS)/6_final_clocks.rpt

$(SPARES_FINAL).gds: $(SPARES_FINAL).odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(SPARES_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ > $(SPARES_LOGS)/6_gds.log 2>&1 \
	  || { tail -5 $(SPARES_LOGS)/6_gds.log; echo "gds: FAILED, see $(SPARES_LOGS)/6_gds.log"; exit 1; }
	@tail -1 $(SPARES_LOGS)/6_gds.log

# Picture of the spare groups on the floorplan
SPARES_PICTURE := runs/$(TOP)_spares.png

.PHONY: picture-spares

picture-spares: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES_FINAL).odb flow/picture_spares.tcl
	@DEF=$(SPARES_FINAL).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_spares.tcl \
	  > $(SPARES_LOGS)/picture.log 2>&1 || { tail -5 $(SPARES_LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

# Own check of the spare groups: reach, whole groups and tied inputs, on the final layout, and
# its damaged copies, each of which must fail.
SPARES_CHECK_DEF ?= $(SPARES_FINAL).def

.PHONY: check-spares check-spares-bad-inputs checks-spares

SPARES_CHECK_CHANGE ?=

check-spares:
	@python3 checks/spares.py --def $(SPARES_CHECK_DEF) --lef $(LEF_FILES) --config flow/spares_config.tcl \
	  $(if $(SPARES_CHECK_CHANGE),--change $(SPARES_CHECK_CHANGE))

check-spares-bad-inputs: $(SPARES_FINAL).odb
	@SPARES_DEF=$(SPARES_FINAL).def SPARES_BAD=$(SPARES)/checks/bad LEF_FILES="$(LEF_FILES)" checks/spares_bad_inputs.sh

# The project's own checks on release 1.2, the spare check among them
SPARES_CHECK_SETTINGS := CHECKS=$(SPARES)/checks CHECK_STAGE=$(SPARES_FINAL) CHECK_NETLIST=$(SPARES_FINAL).v \
  SCAN_CHAINS=$(ECO1_FUNCTIONAL)_scan_chains.txt CHECK_SYNTH=$(ECO1_SYNTH) CHECK_DESIGN=$(ECO1_SRC)/design.json \
  CHECK_BENCH=$(ECO1_SRC)/tb/voghera_enc_tb.sv SPARES_CHECK_DEF=$(SPARES_FINAL).def SCAN_SPARE_PREFIX=spare_

checks-spares: $(SPARES_FINAL).odb $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(SPARES_CHECK_SETTINGS) CHECK_TARGETS="$(CHECK_TARGETS) check-spares"

# Release 1.2 (make signoff-spares): release 1.1's database and the spare stage, the whole
# sign-off run of the spares' configuration, the hand-off views of its layout with their checks,
# the project's own checks on that layout with that run's extracted parasitics, and the spare
# check's damaged copies. Each step runs even after one has failed, and any failure fails the
# target.
SPARES_SIGNOFF := $(SIGNOFF)/spares
SPARES_HANDOFF := HANDOFF=$(SPARES)/handoff HANDOFF_FINAL=$(SPARES_FINAL) LOGS=$(SPARES)/handoff/logs \
  REPORTS=$(SPARES)/handoff/reports

.PHONY: signoff-spares handoff-spares

# The views of release 1.2 alone, into build/spares/handoff
handoff-spares: $(SPARES_FINAL).gds
	@$(MAKE) --no-print-directory handoff $(SPARES_HANDOFF)

signoff-spares: $(SPARES_FINAL).gds
	@status=0; \
	signoff run signoff/$(TOP)_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARES_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff $(SPARES_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-context $(SPARES_HANDOFF) SIGNOFF_RUN=$(SPARES_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-skew $(SPARES_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory checks-spares SPEF_SS=$(SPARES_SIGNOFF)/parasitics/SS.spef \
	  SPEF_FF=$(SPARES_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory check-spares-bad-inputs || status=1; \
	exit $$status

# Lock, design and bench of release 1.2's configuration, which names release 1.1's design
.PHONY: spares-function

spares-function: $(ECO1_SRC)/design.json
	signoff run signoff/$(TOP)_spares.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_spares

# ECO 2: LOSSLESS MODE FROM SPARE CELLS
# Release 1.3 is release 1.2 with a metal-only change. The RTL, model and bench change is a patch
# applied after release 1.1's to a copy of the sources. The layout change joins spare cells of
# release 1.2 by metal alone: a routing session reads release 1.2's DEF, makes the connections
# and routes only the changed nets below the held layers, and their wiring is put into release
# 1.2's DEF, which then passes the release's final stage and GDS merge.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/voghera_enc_eco2.patch
ECO2_SYNTH := $(ECO2)/synth/1_synth.v
ECO2_ROUTED := $(ECO2)/5_7_route
ECO2_CHANGED := $(ECO2)/5_8_eco2
ECO2_FINAL := $(ECO2)/6_final
ECO2_LOGS := $(ECO2)/logs
ECO2_REPORTS := $(ECO2)/reports
ECO2_STAMPS := $(ECO2)/stamps
ECO2_PREFIX := eco2_
ECO2_COPIED := $(ECO1_COPIED) $(sort $(wildcard model/*.py))

.PHONY: eco2-src eco2-synth eco2 eco2-gds

eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_SYNTH)
eco2: $(ECO2_FINAL).odb
eco2-gds: $(ECO2_FINAL).gds

$(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_STAMPS):
	@mkdir -p $@

define run_eco2_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(ECO2_REPORTS)/$(1)_ $(3) > $(ECO2_LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(ECO2_LOGS)/$(1).log; echo "$(1): FAILED, see $(ECO2_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Patched sources, both patches in turn
$(ECO2_STAMPS)/src: FORCE $(ECO2_COPIED) $(ECO1_PATCH) $(ECO2_PATCH) | $(ECO2_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO2_SRC)/design.json: $(ECO2_STAMPS)/src
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp --parents $(ECO2_COPIED) $(ECO2_SRC)
	@patch -s -p1 -d $(ECO2_SRC) < $(ECO1_PATCH) || { echo "eco2: the patch of release 1.1 does not apply"; rm -rf $(ECO2_SRC); exit 1; }
	@patch -s -p1 -d $(ECO2_SRC) < $(ECO2_PATCH) || { echo "eco2: the patch does not apply"; rm -rf $(ECO2_SRC); exit 1; }
	@python3 -c 'import json, sys; root = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  d["files"] = [root + f for f in d["files"]]; d["inc"] = [root + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [root + f for f in b["files"]]; b["inc"] = [root + f for f in b["inc"]]; \
	  b["data"] = [root + f for f in b["data"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO2_SRC)/
	@echo "eco2: patched sources in $(ECO2_SRC)"

# Synthesis of the patched RTL, with the release's script and settings. Its netlist is the
# reference of the change's equivalence check; the layout takes no cell from it.
$(ECO2_STAMPS)/1_synth: FORCE $(ECO2_STAMPS)/src tools/synth.tcl $(FUNC_SDC) | $(ECO2_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS)

$(ECO2_SYNTH): $(ECO2_STAMPS)/1_synth $(ECO2_SRC)/design.json | $(ECO2_LOGS) $(ECO2_REPORTS)
	@mkdir -p $(dir $@)
	$(call run_eco2_stage,1_synth,,NETLIST=$@ RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json)" $(SYNTH_RUN))
	@grep -h "^cells\|^registers\|^area" $(ECO2_REPORTS)/1_synth_results.rpt | tr '\n' ' '; echo

# Routing session on release 1.2's final DEF
$(ECO2_STAMPS)/5_7_route: FORCE $(SPARES_FINAL).odb flow/route_config.tcl flow/eco2_config.tcl flow/eco_route.tcl tools/tools.mk | $(ECO2_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LEF_FILES)

$(ECO2_ROUTED).def: $(ECO2_STAMPS)/5_7_route | $(ECO2_LOGS) $(ECO2_REPORTS)
	$(call run_eco2_stage,5_7_route,$(SPARES_FINAL).def,ECO_CONFIG=flow/eco2_config.tcl $(PNR_RUN) flow/eco_route.tcl)
	@grep "^eco2:" $(ECO2_LOGS)/5_7_route.log

# Release 1.2's DEF with the changed nets' wiring put in, and the size of the change
$(ECO2_STAMPS)/5_8_eco2: FORCE $(ECO2_ROUTED).def flow/eco_splice.py flow/eco_load.tcl flow/rerouted_nets.py tools/tools.mk | $(ECO2_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO2_CHANGED).odb: $(ECO2_STAMPS)/5_8_eco2 | $(ECO2_LOGS) $(ECO2_REPORTS)
	@python3 flow/eco_splice.py --start $(SPARES_FINAL).def --routed $(ECO2_ROUTED).def \
	  --nets $(ECO2_REPORTS)/5_7_route_nets.rpt --prefix $(ECO2_PREFIX) --out $(ECO2)/spliced.def --label "eco2 splice"
	$(call run_eco2_stage,5_8_eco2,$(ECO2)/spliced.def,$(PNR_RUN) flow/eco_load.tcl)
	@python3 flow/rerouted_nets.py --before $(SPARES_FINAL).def --after $(ECO2_CHANGED).def --new-prefix $(ECO2_PREFIX) \
	  --report $(ECO2_REPORTS)/5_8_eco2_nets.rpt --label eco2 || { rm -f $@; exit 1; }

$(ECO2_STAMPS)/6_final: FORCE $(ECO2_CHANGED).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl | $(ECO2_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO2_FINAL).odb: $(ECO2_STAMPS)/6_final
	$(call run_eco2_stage,6_final,$(ECO2_CHANGED).odb,$(PNR_RUN) flow/final.tcl)
	@cat $(ECO2_REPORTS)/6_final_timing_summary.rpt $(ECO2_REPORTS)/6_final_clocks.rpt

$(ECO2_FINAL).gds: $(ECO2_FINAL).odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO2_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ > $(ECO2_LOGS)/6_gds.log 2>&1 \
	  || { tail -5 $(ECO2_LOGS)/6_gds.log; echo "gds: FAILED, see $(ECO2_LOGS)/6_gds.log"; exit 1; }
	@tail -1 $(ECO2_LOGS)/6_gds.log

# Layers of the GDS that differ from release 1.2's, shape by shape in the top cell
$(ECO2)/gds_layers.rpt: $(ECO2_FINAL).gds $(SPARES_FINAL).gds flow/gds_layers.py
	@$(PYTHON_EXE) flow/gds_layers.py --before $(SPARES_FINAL).gds --after $(ECO2_FINAL).gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ || { rm -f $@; exit 1; }

.PHONY: eco2-layers

eco2-layers: $(ECO2)/gds_layers.rpt
	@cat $<

# Picture of the change's nets on release 1.2's floorplan
ECO2_PICTURE := runs/$(TOP)_eco2.png

.PHONY: picture-eco2

picture-eco2: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_FINAL).odb flow/picture_eco2.tcl
	@DEF=$(ECO2_FINAL).def NETS=$(ECO2_REPORTS)/5_7_route_nets.rpt IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture_eco2.tcl > $(ECO2_LOGS)/picture.log 2>&1 || { tail -5 $(ECO2_LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

# Worst setup and hold path through each changed net, at SS and at FF, each corner in a session
# of its own with the sign-off run's parasitics
.PHONY: eco2-paths

eco2-paths: $(ECO2_FINAL).odb | $(ECO2_REPORTS)
	@failed=0; \
	for corner in SS FF; do \
	  case $$corner in \
	    SS) libs="$(SLOW_LIB_FILES)" ;; \
	    FF) libs="$(FAST_LIB_FILES)" ;; \
	  esac; \
	  log=$(ECO2_REPORTS)/eco2_paths_$$corner.rpt; status=0; \
	  DESIGN=$(ECO2_FINAL).odb SDC_FILE=$(FUNC_SDC) CORNER=$$corner LIB_FILES="$$libs" \
	    SPEF_FILE=$(ECO2_SIGNOFF)/parasitics/$$corner.spef NETS=$(ECO2_REPORTS)/5_7_route_nets.rpt LABEL="eco2 paths" \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) flow/eco_paths.tcl > $$log 2>&1 || status=$$?; \
	  grep -E "^(eco2 paths|path) " $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^path " $$log; then echo "eco2 paths $$corner: failed, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The project's own checks on release 1.3, the spare check with the change's connections among
# them, and the spare check's damaged copies of release 1.3
ECO2_CHECK_SETTINGS := CHECKS=$(ECO2)/checks CHECK_STAGE=$(ECO2_FINAL) CHECK_NETLIST=$(ECO2_FINAL).v \
  SCAN_CHAINS=$(ECO1_FUNCTIONAL)_scan_chains.txt CHECK_SYNTH=$(ECO2_SYNTH) CHECK_DESIGN=$(ECO2_SRC)/design.json \
  CHECK_BENCH=$(ECO2_SRC)/tb/voghera_enc_tb.sv SPARES_CHECK_DEF=$(ECO2_FINAL).def SCAN_SPARE_PREFIX=spare_ \
  SPARES_CHECK_CHANGE=flow/eco2_config.tcl

.PHONY: checks-eco2 check-spares-eco2-bad-inputs

checks-eco2: $(ECO2_FINAL).odb $(ECO2_SYNTH) $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(ECO2_CHECK_SETTINGS) CHECK_TARGETS="$(CHECK_TARGETS) check-spares"

check-spares-eco2-bad-inputs: $(ECO2_FINAL).odb
	@SPARES_DEF=$(ECO2_FINAL).def SPARES_BAD=$(ECO2)/checks/bad LEF_FILES="$(LEF_FILES)" \
	  SPARES_CHANGE=flow/eco2_config.tcl checks/spares_bad_inputs.sh

# Release 1.3 (make signoff-eco2): release 1.2's database and the change's stages, the whole sign-off
# run of the change's configuration, the hand-off views of its layout with their checks, the
# project's own checks on that layout with that run's extracted parasitics, the spare check's
# damaged copies, the list of changed GDS layers and the changed nets' paths. Each step runs
# even after one has failed, and any failure fails the target.
ECO2_SIGNOFF := $(SIGNOFF)/eco2
ECO2_HANDOFF := HANDOFF=$(ECO2)/handoff HANDOFF_FINAL=$(ECO2_FINAL) LOGS=$(ECO2)/handoff/logs \
  REPORTS=$(ECO2)/handoff/reports

.PHONY: signoff-eco2 handoff-eco2

# The views of release 1.3 alone, into build/eco2/handoff
handoff-eco2: $(ECO2_FINAL).gds
	@$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

signoff-eco2: $(ECO2_FINAL).gds $(ECO2_SYNTH)
	@status=0; \
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-context $(ECO2_HANDOFF) SIGNOFF_RUN=$(ECO2_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-skew $(ECO2_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory checks-eco2 SPEF_SS=$(ECO2_SIGNOFF)/parasitics/SS.spef \
	  SPEF_FF=$(ECO2_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory check-spares-eco2-bad-inputs || status=1; \
	$(MAKE) --no-print-directory eco2-layers || status=1; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	exit $$status

# The patched sources of release 1.3: their unit benches, then lock, design and bench of the
# change's configuration.
.PHONY: eco2-function

eco2-function: $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO2_SRC) UNIT=$(CI)/eco2_unit
	signoff run signoff/$(TOP)_eco2.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_eco2

# ECO 3: THE LOSSLESS REGISTER IN A SCAN CHAIN
# Release 1.4 is release 1.3 with a metal-only change: the LOSSLESS register joins the cclk scan
# chain that passes nearest it, between two consecutive flops of that chain, and takes its scan
# enable from the nearest leaf of the scan-enable tree. The RTL is release 1.3's; the patch,
# applied after release 1.3's, changes the bench. The layout change runs as release 1.3's:
# a routing session on release 1.3's DEF routes only the changed nets below the held layers,
# their wiring is put into release 1.3's DEF, and the release's final stage and GDS merge follow.
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCH := eco/voghera_enc_eco3.patch
ECO3_LOGS := $(ECO3)/logs
ECO3_REPORTS := $(ECO3)/reports
ECO3_STAMPS := $(ECO3)/stamps
ECO3_COPIED := $(ECO2_COPIED)
ECO3_ROUTED := $(ECO3)/5_7_route
ECO3_CHANGED := $(ECO3)/5_8_eco3
ECO3_FINAL := $(ECO3)/6_final
ECO3_PREFIX := eco3_

.PHONY: eco3-src eco3 eco3-gds

eco3-src: $(ECO3_SRC)/design.json
eco3: $(ECO3_FINAL).odb
eco3-gds: $(ECO3_FINAL).gds

$(ECO3_LOGS) $(ECO3_REPORTS) $(ECO3_STAMPS):
	@mkdir -p $@

define run_eco3_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(ECO3_REPORTS)/$(1)_ $(3) > $(ECO3_LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(ECO3_LOGS)/$(1).log; echo "$(1): FAILED, see $(ECO3_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Patched sources, the three patches in turn
$(ECO3_STAMPS)/src: FORCE $(ECO3_COPIED) $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) | $(ECO3_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO3_SRC)/design.json: $(ECO3_STAMPS)/src
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp --parents $(ECO3_COPIED) $(ECO3_SRC)
	@patch -s -p1 -d $(ECO3_SRC) < $(ECO1_PATCH) || { echo "eco3: the patch of release 1.1 does not apply"; rm -rf $(ECO3_SRC); exit 1; }
	@patch -s -p1 -d $(ECO3_SRC) < $(ECO2_PATCH) || { echo "eco3: the patch of release 1.3 does not apply"; rm -rf $(ECO3_SRC); exit 1; }
	@patch -s -p1 -d $(ECO3_SRC) < $(ECO3_PATCH) || { echo "eco3: the patch does not apply"; rm -rf $(ECO3_SRC); exit 1; }
	@python3 -c 'import json, sys; root = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  d["files"] = [root + f for f in d["files"]]; d["inc"] = [root + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [root + f for f in b["files"]]; b["inc"] = [root + f for f in b["inc"]]; \
	  b["data"] = [root + f for f in b["data"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO3_SRC)/
	@echo "eco3: patched sources in $(ECO3_SRC)"

# Routing session on release 1.3's final DEF
$(ECO3_STAMPS)/5_7_route: FORCE $(ECO2_FINAL).odb flow/route_config.tcl flow/eco3_config.tcl flow/eco_route.tcl tools/tools.mk | $(ECO3_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LEF_FILES)

$(ECO3_ROUTED).def: $(ECO3_STAMPS)/5_7_route | $(ECO3_LOGS) $(ECO3_REPORTS)
	$(call run_eco3_stage,5_7_route,$(ECO2_FINAL).def,ECO_CONFIG=flow/eco3_config.tcl $(PNR_RUN) flow/eco_route.tcl)
	@grep "^eco3:" $(ECO3_LOGS)/5_7_route.log

# Release 1.3's DEF with the changed nets' wiring put in, and the size of the change
$(ECO3_STAMPS)/5_8_eco3: FORCE $(ECO3_ROUTED).def flow/eco_splice.py flow/eco_load.tcl flow/rerouted_nets.py tools/tools.mk | $(ECO3_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO3_CHANGED).odb: $(ECO3_STAMPS)/5_8_eco3 | $(ECO3_LOGS) $(ECO3_REPORTS)
	@python3 flow/eco_splice.py --start $(ECO2_FINAL).def --routed $(ECO3_ROUTED).def \
	  --nets $(ECO3_REPORTS)/5_7_route_nets.rpt --prefix $(ECO3_PREFIX) --out $(ECO3)/spliced.def --label "eco3 splice"
	$(call run_eco3_stage,5_8_eco3,$(ECO3)/spliced.def,$(PNR_RUN) flow/eco_load.tcl)
	@python3 flow/rerouted_nets.py --before $(ECO2_FINAL).def --after $(ECO3_CHANGED).def --new-prefix $(ECO3_PREFIX) \
	  --report $(ECO3_REPORTS)/5_8_eco3_nets.rpt --label eco3 || { rm -f $@; exit 1; }

$(ECO3_STAMPS)/6_final: FORCE $(ECO3_CHANGED).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl | $(ECO3_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO3_FINAL).odb: $(ECO3_STAMPS)/6_final
	$(call run_eco3_stage,6_final,$(ECO3_CHANGED).odb,$(PNR_RUN) flow/final.tcl)
	@cat $(ECO3_REPORTS)/6_final_timing_summary.rpt $(ECO3_REPORTS)/6_final_clocks.rpt

$(ECO3_FINAL).gds: $(ECO3_FINAL).odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO3_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ > $(ECO3_LOGS)/6_gds.log 2>&1 \
	  || { tail -5 $(ECO3_LOGS)/6_gds.log; echo "gds: FAILED, see $(ECO3_LOGS)/6_gds.log"; exit 1; }
	@tail -1 $(ECO3_LOGS)/6_gds.log

# Layers of the GDS that differ from release 1.3's and from release 1.2's, shape by shape in the
# top cell
$(ECO3)/gds_layers.rpt: $(ECO3_FINAL).gds $(ECO2_FINAL).gds flow/gds_layers.py
	@$(PYTHON_EXE) flow/gds_layers.py --before $(ECO2_FINAL).gds --after $(ECO3_FINAL).gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ || { rm -f $@; exit 1; }

$(ECO3)/gds_layers_1_2.rpt: $(ECO3_FINAL).gds $(SPARES_FINAL).gds flow/gds_layers.py
	@$(PYTHON_EXE) flow/gds_layers.py --before $(SPARES_FINAL).gds --after $(ECO3_FINAL).gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ || { rm -f $@; exit 1; }

.PHONY: eco3-layers

eco3-layers: $(ECO3)/gds_layers.rpt $(ECO3)/gds_layers_1_2.rpt
	@echo "against release 1.3:"; cat $(ECO3)/gds_layers.rpt
	@echo "against release 1.2:"; cat $(ECO3)/gds_layers_1_2.rpt

# Picture of the change's nets on release 1.3's floorplan, round group g32
ECO3_PICTURE := runs/$(TOP)_eco3.png

.PHONY: picture-eco3

picture-eco3: $(ECO3_PICTURE)

$(ECO3_PICTURE): $(ECO3_FINAL).odb flow/picture_eco2.tcl
	@DEF=$(ECO3_FINAL).def NETS=$(ECO3_REPORTS)/5_7_route_nets.rpt AREA="197 2 210 11" IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture_eco2.tcl > $(ECO3_LOGS)/picture.log 2>&1 || { tail -5 $(ECO3_LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

# Worst setup and hold path through each changed net, at SS and at FF in both modes, each corner
# and mode in a session of its own with the sign-off run's parasitics
.PHONY: eco3-paths

ECO3_ENDPOINTS := spare_g32_sdf_0/SI u_reg_file.read_data_q\[5\]$$_DFFE_PP_/SI

eco3-paths: $(ECO3_FINAL).odb | $(ECO3_REPORTS)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    case $$corner in \
	      SS) libs="$(SLOW_LIB_FILES)" ;; \
	      FF) libs="$(FAST_LIB_FILES)" ;; \
	    esac; \
	    log=$(ECO3_REPORTS)/eco3_paths_$${mode}_$$corner.rpt; status=0; \
	    DESIGN=$(ECO3_FINAL).odb SDC_FILE=constraints/$$mode.sdc CORNER=$$corner LIB_FILES="$$libs" \
	      SPEF_FILE=$(ECO3_SIGNOFF)/parasitics/$$corner.spef NETS=$(ECO3_REPORTS)/5_7_route_nets.rpt LABEL="eco3 paths $$mode" \
	      ENDPOINTS='$(ECO3_ENDPOINTS)' timeout $(CHECK_TIMEOUT) $(PNR_RUN) flow/eco_paths.tcl > $$log 2>&1 || status=$$?; \
	    grep -E "^(eco3 paths|path|endpoint) " $$log | sed -E "s/^(path|endpoint) /\1 $$mode /"; \
	    if [ $$status -ne 0 ] || ! grep -q "^path " $$log; then echo "eco3 paths $$mode $$corner: failed, see $$log"; failed=1; fi; \
	  done; \
	done; \
	test $$failed -eq 0

# DRC draws that judge the windows holding the change. A draw's windows do not depend on the
# layout: the whole run's own draw judges window 21.0 and seed 8 window 20.0 (run record of
# release 1.4). Each seed runs with its own output folder.
ECO3_DRC_SEEDS := 8

.PHONY: eco3-drc-seeds

eco3-drc-seeds: $(ECO3_FINAL).gds
	@failed=0; \
	for seed in $(ECO3_DRC_SEEDS); do \
	  signoff run signoff/$(TOP)_eco3.toml --only drc --seed $$seed -j $(THREADS) --out $(ECO3)/drc_seed_$$seed || failed=1; \
	done; \
	test $$failed -eq 0

# The project's own checks on release 1.4, the spare check with both changes' connections, the
# scan capture check and the bench's property checkers among them, and the damaged copies of the
# spare, scan and property checks
ECO3_SCAN_FLOP := spare_g32_sdf_0
ECO3_SCAN_AFTER := u_reg_file.read_data_q[7]$$_DFFE_PP_
ECO3_CHAINS := $(ECO3)/scan_chains.txt
ECO3_CHECK_SETTINGS := CHECKS=$(ECO3)/checks CHECK_STAGE=$(ECO3_FINAL) CHECK_NETLIST=$(ECO3_FINAL).v \
  SCAN_CHAINS=$(ECO3_CHAINS) CHECK_SYNTH=$(ECO2_SYNTH) CHECK_DESIGN=$(ECO3_SRC)/design.json \
  CHECK_BENCH=$(ECO3_SRC)/tb/voghera_enc_tb.sv SPARES_CHECK_DEF=$(ECO3_FINAL).def SCAN_SPARE_PREFIX=spare_ \
  SPARES_CHECK_CHANGE="flow/eco2_config.tcl flow/eco3_config.tcl" CAPTURE_FLOP=$(ECO3_SCAN_FLOP) \
  PROPERTY_CHECKERS=$(ECO3_SRC)/tb/voghera_enc_checks.sv

.PHONY: checks-eco3 check-spares-eco3-bad-inputs check-scan-eco3-bad-inputs check-properties-eco3-bad-inputs

checks-eco3: $(ECO3_FINAL).odb $(ECO3_CHAINS) $(ECO2_SYNTH) $(ECO3_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(ECO3_CHECK_SETTINGS) \
	  CHECK_TARGETS="$(CHECK_TARGETS) check-spares check-capture check-properties"

check-spares-eco3-bad-inputs: $(ECO3_FINAL).odb
	@SPARES_DEF=$(ECO3_FINAL).def SPARES_BAD=$(ECO3)/checks/bad LEF_FILES="$(LEF_FILES)" \
	  SPARES_CHANGE=flow/eco2_config.tcl checks/spares_bad_inputs.sh

# Release 1.4's chain record: release 1.3's, with the LOSSLESS register after the flop whose
# output it now takes as scan input
$(ECO3_CHAINS): $(ECO1_FUNCTIONAL).odb flow/scan_chain_insert.py
	@mkdir -p $(dir $@)
	@python3 flow/scan_chain_insert.py --chains $(ECO1_FUNCTIONAL)_scan_chains.txt --after '$(ECO3_SCAN_AFTER)' \
	  --insert $(ECO3_SCAN_FLOP) --out $@ || { rm -f $@; exit 1; }

# The scan checks on release 1.4 with the joined flop's link cut, and the capture check on
# release 1.3, where that flop is in no chain
check-scan-eco3-bad-inputs: $(ECO3_FINAL).odb $(ECO3_CHAINS) $(ECO2_FINAL).odb
	@BAD=$(ECO3)/checks/bad_scan SCAN_NETLIST=$(ECO3_FINAL).v SCAN_CHAINS=$(ECO3_CHAINS) SCAN_FLOP=$(ECO3_SCAN_FLOP) \
	  START_NETLIST=$(ECO2_FINAL).v START_CHAINS=$(ECO1_FUNCTIONAL)_scan_chains.txt SPARE_PREFIX=spare_ \
	  CAPTURE_PACKER=$(CAPTURE_PACKER) SIM_CHECK="$(SIM_CHECK)" SIM_NETLIST="$(SIM_NETLIST)" checks/scan_bad_inputs.sh

# The property checkers on copies of release 1.4's sources with mutants 21 and 109 planted
check-properties-eco3-bad-inputs: $(ECO3_SRC)/design.json
	@SIMULATE="$(SIM_CHECK) voghera_enc_tb" SOURCE_ROOT=$(ECO3_SRC) BAD=$(ECO3)/checks/bad_properties \
	  checks/bench_properties_bad.sh

# Release 1.4 (make signoff): releases 1.0 to 1.3 and the change's stages, the whole sign-off run
# of the change's configuration, the hand-off views of its layout with their checks and their
# damaged copies, release 1.4's LEF against release 1.2's, the project's own checks on that
# layout with that run's extracted parasitics, the damaged copies of the spare and scan checks,
# the list of changed GDS layers and the changed nets' paths. Each step runs even after one has
# failed, and any failure fails the target.
ECO3_SIGNOFF := $(SIGNOFF)/eco3
ECO3_HANDOFF := HANDOFF=$(ECO3)/handoff HANDOFF_FINAL=$(ECO3_FINAL) LOGS=$(ECO3)/handoff/logs \
  REPORTS=$(ECO3)/handoff/reports

.PHONY: signoff handoff-eco3 handoff-lef-eco3

# The views of release 1.4 alone, into build/eco3/handoff
handoff-eco3: $(ECO3_FINAL).gds
	@$(MAKE) --no-print-directory handoff $(ECO3_HANDOFF)

# Release 1.4's abstract must be release 1.2's byte for byte: the change moves no pin and no
# blockage.
handoff-lef-eco3:
	@$(MAKE) --no-print-directory $(SPARES)/handoff/$(TOP).lef $(SPARES_HANDOFF)
	@$(MAKE) --no-print-directory $(ECO3)/handoff/$(TOP).lef $(ECO3_HANDOFF)
	@if cmp -s $(SPARES)/handoff/$(TOP).lef $(ECO3)/handoff/$(TOP).lef; then \
	  echo "PASS handoff lef: release 1.4's LEF equals release 1.2's byte for byte"; \
	else \
	  diff $(SPARES)/handoff/$(TOP).lef $(ECO3)/handoff/$(TOP).lef | head -20; \
	  echo "FAIL handoff lef: release 1.4's LEF differs from release 1.2's in $$(diff $(SPARES)/handoff/$(TOP).lef $(ECO3)/handoff/$(TOP).lef | grep -c '^[<>]') lines"; \
	  exit 1; \
	fi

signoff: $(ECO3_FINAL).gds $(ECO2_SYNTH) $(ECO3_SRC)/design.json $(ECO3_CHAINS)
	@status=0; \
	signoff run signoff/$(TOP)_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff $(ECO3_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-context $(ECO3_HANDOFF) SIGNOFF_RUN=$(ECO3_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-skew $(ECO3_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-bad-inputs $(ECO3_HANDOFF) SIGNOFF_RUN=$(ECO3_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-lef-eco3 || status=1; \
	$(MAKE) --no-print-directory checks-eco3 SPEF_SS=$(ECO3_SIGNOFF)/parasitics/SS.spef \
	  SPEF_FF=$(ECO3_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory check-spares-eco3-bad-inputs || status=1; \
	$(MAKE) --no-print-directory check-scan-eco3-bad-inputs || status=1; \
	$(MAKE) --no-print-directory check-properties-eco3-bad-inputs || status=1; \
	$(MAKE) --no-print-directory eco3-layers || status=1; \
	$(MAKE) --no-print-directory eco3-paths || status=1; \
	exit $$status

# Lock, design and bench of release 1.4's configuration, and the bench's property checkers on
# its sources and on the two planted mutants. Its patch leaves the unit benches as release 1.3
# has them, and eco2-function runs those.
.PHONY: eco3-function

eco3-function: $(ECO3_SRC)/design.json
	signoff run signoff/$(TOP)_eco3.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_eco3
	@$(MAKE) --no-print-directory check-properties CHECK_DESIGN=$(ECO3_SRC)/design.json \
	  PROPERTY_CHECKERS=$(ECO3_SRC)/tb/voghera_enc_checks.sv CHECKS=$(CI)/eco3_checks
	@$(MAKE) --no-print-directory check-properties-eco3-bad-inputs

# HAND-OFF
# Views of the final block for the level above, from the layout that HANDOFF_FINAL names (its
# .odb, .def, .v and .gds), the flow's final stage unless given. The Liberty, SPEF and SDC files
# of a corner come from sessions of their own, with only that corner's libraries loaded.
HANDOFF := build/handoff
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS_SS := $(SLOW_LIB_FILES)
HANDOFF_LIBS_TT := $(subst _$(CORNER)_,_TT_,$(CELL_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_FF := $(FAST_LIB_FILES)
HANDOFF_MODES := func shift
HANDOFF_SDC := $(HANDOFF)/$(TOP)_views.sdc
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF_TIMING) $(HANDOFF)/$(TOP).v \
  $(HANDOFF_SDCS) $(HANDOFF)/$(TOP)_pins.txt $(HANDOFF)/lane_window.tcl $(HANDOFF)/open_timing.tcl

.PHONY: handoff

$(HANDOFF):
	@mkdir -p $@

# Source layout
# The stamp names the source and changes only with it, so that every view is written again from
# another layout whatever the files' dates.
HANDOFF_SOURCE := $(HANDOFF)/source.stamp

$(HANDOFF_SOURCE): FORCE | $(HANDOFF)
	@flow/stamp.sh $@ -- $(abspath $(HANDOFF_FINAL))

$(HANDOFF_VIEWS): $(HANDOFF_SOURCE)

# Layout, netlist and constraints
$(HANDOFF)/$(TOP).gds: $(HANDOFF_FINAL).gds | $(HANDOFF)
	@cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_FINAL).odb | $(HANDOFF)
	@cp $(HANDOFF_FINAL).v $@

# Each mode's constraints are written out again for each corner, with the sign-off helper's words
# resolved on the final layout with that corner alone loaded, so that they read without it. The
# helper then picks each budget's reference register at that corner alone, as the sign-off does.
# A file is named MODE_CORNER, and its session takes the corner's libraries and SPEF.
handoff_corner_env = VIEW_CORNERS=$(1) VIEW_LIBS_$(1)="$(HANDOFF_LIBS_$(1))" VIEW_SPEF_$(1)=$(HANDOFF)/$(TOP)_$(1).spef

$(HANDOFF_SDCS): $(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_FINAL).odb flow/handoff_sdc.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_sdc_$*,$(HANDOFF_FINAL).odb,SDC_FILE=constraints/$(firstword $(subst _, ,$*)).sdc \
	  $(call handoff_corner_env,$(lastword $(subst _, ,$*))) $(PNR_RUN) flow/handoff_sdc.tcl)

# The lane check sources its helper from its own folder.
$(HANDOFF)/lane_window.tcl $(HANDOFF)/open_timing.tcl: $(HANDOFF)/%.tcl: checks/%.tcl | $(HANDOFF)
	@cp $< $@

# Abstract
$(HANDOFF)/$(TOP).lef: $(HANDOFF_FINAL).odb flow/handoff_abstract.tcl flow/config.tcl | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_lef,$(HANDOFF_FINAL).odb,$(PNR_RUN) flow/handoff_abstract.tcl)

# Timing views
# The timing model counts a port's driving cell into every arc, and the level above adds its own
# driver again, so the views are written from a copy of the constraints without it.
$(HANDOFF_SDC): $(FUNC_SDC) | $(HANDOFF)
	@grep -v -w set_driving_cell $< > $@

# The SPEF is OpenROAD's extraction of the final DEF, as the sign-off's is, because the router's
# own extraction put some port paths up to 7 ps away from the sign-off. The router writes the
# model from it, with the timer settings for views that the tools name (PNR_VIEW_SETUP).
HANDOFF_EXTRACT_RUN := openroad -no_init -no_splash -exit

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_FINAL).odb flow/handoff.tcl | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_spef_$*,$(HANDOFF_FINAL).def,HANDOFF_STEP=parasitics HANDOFF_VIEW=$* LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_EXTRACT_RUN) flow/handoff.tcl)

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_FINAL).odb $(HANDOFF_SDC) flow/handoff.tcl flow/checks.tcl \
  $(PNR_VIEW_SETUP) | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_$*,$(HANDOFF_FINAL).odb,HANDOFF_STEP=model HANDOFF_VIEW=$* LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  SPEF_FILE=$< SDC_FILE=$(HANDOFF_SDC) TIMER_SETUP=$(PNR_VIEW_SETUP) $(PNR_RUN) flow/handoff.tcl)

# Pin order
# One line a signal pin, with its edge and its place along it in um, each edge read from its
# south or west end.
$(HANDOFF)/$(TOP)_pins.txt: $(HANDOFF_FINAL).odb | $(HANDOFF) $(LOGS)
	@awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
	    /^DIEAREA/ { x0 = $$3; y0 = $$4; x1 = $$7; y1 = $$8 } \
	    /^PINS/ { inside = 1; next } /^END PINS/ { inside = 0 } \
	    inside && $$1 == "-" { name = $$2; supply = 0 } \
	    inside && /USE (POWER|GROUND)/ { supply = 1 } \
	    inside && !supply && /(PLACED|FIXED) \(/ { \
	      for (i = 1; i < NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2); break } \
	      edge = "west"; gap = x - x0; \
	      if (x1 - x < gap) { edge = "east"; gap = x1 - x } \
	      if (y - y0 < gap) { edge = "south"; gap = y - y0 } \
	      if (y1 - y < gap) { edge = "north"; gap = y1 - y } \
	      position = (edge == "west" || edge == "east") ? y - y0 : x - x0; \
	      printf "%s %s %.3f\n", name, edge, position / dbu }' $(HANDOFF_FINAL).def > $@.tmp 2> $(LOGS)/handoff_pins.log \
	  && { echo "# pin edge position_um, from $(notdir $(HANDOFF_FINAL)).def"; sort -k2,2 -k3,3n $@.tmp; } > $@ && rm $@.tmp \
	  || { rm -f $@ $@.tmp; echo "handoff: pin order FAILED, see $(LOGS)/handoff_pins.log"; exit 1; }

# HAND-OFF CHECKS
# Every view must be there and not empty. The abstract must hold exactly the layout's ports, each
# shape at its layer and rectangle, supplies included, with the blocked layers covered, the feed
# points of the IR analysis on its supply pins and the signal pins where the pin order puts them.
# The pin order and each Liberty must hold every signal port (in Liberty a pin group, bus bits
# included).
HANDOFF_BLOCKED := M1,M2,M3,M4,M5,M6,M7,M8
HANDOFF_PORTS := FILENAME == ARGV[1] && /^PINS/ { inside = 1; next } FILENAME == ARGV[1] && /^END PINS/ { inside = 0 } \
  FILENAME == ARGV[1] && inside && $$1 == "-" { port[$$2] = 1; if (/USE (POWER|GROUND)/) supply[$$2] = 1 }
HANDOFF_COMPARE := for (name in port) if (!(name in seen) && !(name in skip)) { print "FAIL " view " lacks " name; bad++ } \
  for (name in seen) if (!(name in port)) { print "FAIL " view " has " name ", no port of the layout"; bad++ } \
  if (length(port) == 0 || length(seen) == 0) { print "FAIL no ports read"; bad++ } \
  if (!bad) print "PASS " view " holds the " length(seen) " ports"; exit (bad > 0)

handoff: $(HANDOFF_VIEWS) | $(LOGS)
	@( failed=0; \
	  for view in $(HANDOFF_VIEWS); do \
	    if [ -s $$view ]; then echo "PASS $$view $$(stat -c %s $$view) bytes"; \
	    else echo "FAIL $$view is missing or empty"; failed=1; fi; \
	  done; \
	  python3 checks/handoff_lef.py --def $(HANDOFF_FINAL).def --lef $(HANDOFF)/$(TOP).lef --macro $(TOP) \
	    --blocked $(HANDOFF_BLOCKED) --feeds signoff/$(TOP).common.toml --pins $(HANDOFF)/$(TOP)_pins.txt || failed=1; \
	  awk -v view=$(HANDOFF)/$(TOP)_pins.txt '$(HANDOFF_PORTS) \
	    FILENAME != ARGV[1] && !/^#/ { seen[$$1] = 1 } \
	    END { for (name in supply) skip[name] = 1; $(HANDOFF_COMPARE) }' $(HANDOFF_FINAL).def $(HANDOFF)/$(TOP)_pins.txt || failed=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    awk -v view=$(HANDOFF)/$(TOP)_$$corner.lib '$(HANDOFF_PORTS) \
	      FILENAME != ARGV[1] && /^ *pin *\(/ { name = $$0; sub(/^ *pin *\( *"?/, "", name); sub(/"? *\).*/, "", name); seen[name] = 1 } \
	      END { for (name in supply) skip[name] = 1; $(HANDOFF_COMPARE) }' $(HANDOFF_FINAL).def $(HANDOFF)/$(TOP)_$$corner.lib || failed=1; \
	  done; \
	  exit $$failed ) > $(LOGS)/handoff_check.log 2>&1; status=$$?; \
	  grep "^FAIL" $(LOGS)/handoff_check.log; grep "holds the" $(LOGS)/handoff_check.log; \
	  test $$status -eq 0 || { echo "handoff: FAILED, see $(LOGS)/handoff_check.log"; exit 1; }; \
	  echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	@$(MAKE) --no-print-directory handoff-timing

# HAND-OFF SKEW
# The lane check runs in the hand-off folder on the netlist and SPEF alone, at SS and at FF:
# once on the block under its own names, and once under a chip wrapper whose lane ports and
# clocks carry other names. The wrapper's own SPEF joins its nets to the block's port nets, and
# the block's SPEF is read for the instance. Either run failing, or a figure of the wrapper run
# more than 1 ps away from the block's, fails the target.
SKEW_WRAPPER := tests/cases/chip_wrapper
SKEW_WRAPPER_SPEF := $(HANDOFF)/chip_wrapper.spef
SKEW_INSTANCE := u_enc
SKEW_LANES := LANE_PORTS="chip_lane%d_data* chip_lane%d_ctrl*" LANE_CLOCK="fwd_clk%d"

.PHONY: handoff-skew

# The wrapper's own parasitics: a 1 mohm resistor from each wrapper port to the block pin that
# it feeds, so that every net reaching the instance is annotated.
$(SKEW_WRAPPER_SPEF): $(SKEW_WRAPPER).v $(SKEW_WRAPPER)_spef.py $(HANDOFF)/$(TOP)_pins.txt
	@python3 $(SKEW_WRAPPER)_spef.py $(SKEW_WRAPPER).v $(HANDOFF)/$(TOP)_pins.txt > $@ || { rm -f $@; exit 1; }

handoff-skew: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_SS.spef $(HANDOFF)/$(TOP)_FF.spef $(HANDOFF)/$(TOP)_func_SS.sdc $(HANDOFF)/$(TOP)_func_FF.sdc \
  $(HANDOFF)/lane_window.tcl $(HANDOFF)/open_timing.tcl $(SKEW_WRAPPER).v $(SKEW_WRAPPER).sdc $(SKEW_WRAPPER_SPEF) | $(LOGS)
	@failed=0; \
	for corner in SS FF; do \
	  case $$corner in \
	    SS) libs="$(SLOW_LIB_FILES)" ;; \
	    FF) libs="$(FAST_LIB_FILES)" ;; \
	  esac; \
	  block=$(abspath $(LOGS))/handoff_skew_block_$$corner.log; chip=$(abspath $(LOGS))/handoff_skew_chip_$$corner.log; \
	  ( cd $(HANDOFF) && DESIGN=$(TOP).v DESIGN_TOP=$(TOP) SDC_FILE=$(TOP)_func_$$corner.sdc SPEF_FILE=$(TOP)_$$corner.spef \
	      CORNER=$$corner LIB_FILES="$$libs" timeout $(CHECK_TIMEOUT) $(PNR_RUN) lane_window.tcl ) > $$block 2>&1 || failed=1; \
	  ( cd $(HANDOFF) && DESIGN="$(abspath $(SKEW_WRAPPER).v) $(TOP).v" DESIGN_TOP=$(notdir $(SKEW_WRAPPER)) \
	      SDC_FILE=$(abspath $(SKEW_WRAPPER).sdc) SPEF_FILE=$(abspath $(SKEW_WRAPPER_SPEF)) \
	      SPEF_BLOCKS="$(SKEW_INSTANCE) $(TOP)_$$corner.spef" $(SKEW_LANES) \
	      CORNER=$$corner LIB_FILES="$$libs" timeout $(CHECK_TIMEOUT) $(PNR_RUN) lane_window.tcl ) > $$chip 2>&1 || failed=1; \
	  for run in block chip; do \
	    grep -E "^(PASS|FAIL) |^lane window" $(abspath $(LOGS))/handoff_skew_$${run}_$$corner.log | sed "s/^/$$run: /"; \
	  done; \
	  python3 checks/handoff_skew.py $$block $$chip || failed=1; \
	done; \
	test $$failed -eq 0

# HAND-OFF TIMING
# Each hand-off SDC is read alone on the final layout and the hand-off SPEF of its corner, that
# corner alone loaded as when it was written, and must give the clocks and the worst slacks (by
# check and clock, and at every port) of the committed constraints, read the same way, within
# 0.5 ps. Each model must have setup and hold from every tile port to both edges of its own
# clock, within the tile port window. The context check, which needs a whole sign-off run of
# the same layout (SIGNOFF_RUN) and so runs in make signoff, puts the SS and FF models under a
# wrapper with the hand-off SDC of their corner and holds their port slacks to that block-level
# run.
# sta repeats that run from its own constraints and parasitics, because the router's timer
# counts an output budget's reference register early for setup where sign-off's counts it late.
SIGNOFF_RUN ?= $(SIGNOFF)/full
CONTEXT_WRAPPER := tests/cases/handoff_context
HANDOFF_TIMING_CHECKS := handoff-sdc-check handoff-window

.PHONY: handoff-timing handoff-bad-inputs $(HANDOFF_TIMING_CHECKS)

# Every check runs even after one has failed.
handoff-timing:
	@failed=""; \
	for check in $(HANDOFF_TIMING_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "handoff timing: failed:$$failed"; exit 1; }; \
	echo "handoff timing: all $(words $(HANDOFF_TIMING_CHECKS)) checks passed"

handoff-sdc-check: | $(LOGS) $(REPORTS)
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in $(foreach corner,$(HANDOFF_CORNERS),($(corner)) libs="$(HANDOFF_LIBS_$(corner))" ;;) esac; \
	    block=$(REPORTS)/handoff_sdc_$${mode}_$${corner}_block; own=$(REPORTS)/handoff_sdc_$${mode}_$$corner; status=0; \
	    env VIEW_CORNERS=$$corner "VIEW_LIBS_$$corner=$$libs" VIEW_SPEF_$$corner=$(HANDOFF)/$(TOP)_$$corner.spef \
	      DESIGN=$(HANDOFF_FINAL).odb SDC_FILE=constraints/$$mode.sdc FIGURES=$$block.tsv \
	      timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_sdc.tcl > $$block.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ]; then \
	      echo "handoff sdc $$mode $$corner: the committed constraints' run failed, see $$block.log"; failed=1; continue; \
	    fi; \
	    env VIEW_CORNERS=$$corner "VIEW_LIBS_$$corner=$$libs" VIEW_SPEF_$$corner=$(HANDOFF)/$(TOP)_$$corner.spef \
	      DESIGN=$(HANDOFF_FINAL).odb SDC_FILE=$(HANDOFF)/$(TOP)_$${mode}_$$corner.sdc FIGURES=$$own.tsv REFERENCE=$$block.tsv \
	      timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_sdc.tcl > $$own.log 2>&1 || status=$$?; \
	    grep -E "^FAIL |^handoff sdc .*: (PASS|FAIL)" $$own.log; \
	    if [ $$status -ne 0 ] || ! grep -q ": PASS," $$own.log; then \
	      echo "handoff sdc $$mode $$corner: failed with exit status $$status, see $$own.log"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

handoff-window:
	@python3 checks/handoff_window.py $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(TOP)_$(corner).lib)

handoff-context: | $(LOGS) $(REPORTS)
	@failed=0; \
	for corner in SS FF; do \
	  case $$corner in \
	    SS) libs="$(HANDOFF_LIBS_SS)" ;; \
	    FF) libs="$(HANDOFF_LIBS_FF)" ;; \
	  esac; \
	  block=$(REPORTS)/handoff_context_block_$$corner; chip=$(REPORTS)/handoff_context_$$corner; status=0; \
	  CORNER=$$corner MODE=func SIGNOFF_RUN=$(SIGNOFF_RUN) NETLIST=$(HANDOFF_FINAL).v LIB_FILES="$$libs" FIGURES=$$block.tsv \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -exit checks/handoff_block.tcl > $$block.log 2>&1 || status=$$?; \
	  CORNER=$$corner LIB_FILES="$$libs" MODEL=$(HANDOFF)/$(TOP)_$$corner.lib SDC_FILE=$(HANDOFF)/$(TOP)_func_$$corner.sdc \
	    WRAPPER=$(CONTEXT_WRAPPER).v WRAPPER_TOP=$(TOP)_context BLOCK_INSTANCE=u_block FIGURES=$$chip.tsv \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_context.tcl > $$chip.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    tail -3 $$block.log $$chip.log; echo "handoff context $$corner: a run failed, see $$block.log and $$chip.log"; \
	    failed=1; continue; \
	  fi; \
	  python3 checks/handoff_context.py --corner $$corner --signoff $(SIGNOFF_RUN)/timing/func/$$corner/sta.tsv \
	    --block $$block.tsv --context $$chip.tsv || failed=1; \
	done; \
	test $$failed -eq 0

# Each check must fail on a damaged copy of its input, made in $(REPORTS)/handoff_bad: an SDC
# without a clock, with a budget changed or still calling the helper, a model without a tile
# arc or with a setup outside the window, a model with the old underated output arcs, and models
# whose reset recovery arc takes the clock insertion off again, whose credit arcs carry it or
# whose credit arcs are 7.5 ps short. The damaged SDC and models are those of SS.
handoff-bad-inputs: | $(REPORTS)
	@$(call handoff_corner_env,SS) python3 checks/handoff_bad_inputs.py --handoff $(HANDOFF) --top $(TOP) --corner SS \
	  --work $(REPORTS)/handoff_bad --reference $(REPORTS)/handoff_sdc_func_SS_block.tsv \
	  --requires $(REPORTS)/handoff_context_block_SS.tsv \
	  --sdc-check "DESIGN=$(HANDOFF_FINAL).odb timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_sdc.tcl" \
	  --window-check "python3 checks/handoff_window.py" \
	  --context-run "CORNER=SS LIB_FILES='$(HANDOFF_LIBS_SS)' SDC_FILE=$(HANDOFF)/$(TOP)_func_SS.sdc \
	    WRAPPER=$(CONTEXT_WRAPPER).v WRAPPER_TOP=$(TOP)_context BLOCK_INSTANCE=u_block \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_context.tcl" \
	  --context-compare "python3 checks/handoff_context.py --corner SS --signoff $(SIGNOFF_RUN)/timing/func/SS/sta.tsv \
	    --block $(REPORTS)/handoff_context_block_SS.tsv --context \$$FIGURES"
