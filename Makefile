# DESIGN
TOP := voghera_enc
DESIGN_JSON := design.json
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
endif
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# GRADE
# One layout serves two grades of cclk: it is signed off as level voghera_enc at 1.11 GHz and as
# level voghera_enc_1250 at 1.25 GHz. The flow implements it at the faster grade: its stages
# read the functional constraints with CCLK_GRADE set to FLOW_GRADE. CCLK_GRADE is given to the
# flow's stages only, never exported, so each sign-off level reads the grade of its own file.
FLOW_GRADE := 1250
GRADE_DESIGN_JSON := design_1250.json
GRADE_PERIOD_NS := 0.8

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

# SLOW CORNER OF THE TWO-CORNER SESSIONS
# The kit's FF file of the RVT SIMPLE cells has an unconditional arc from each input of XOR2 and
# XNOR2 that its SS file lacks. A session with both corners links the SS cells and drops that
# arc at FF, so the layout stages read a copy of the SS file with the arc added. Synthesis and
# the single-corner checks read the kit's files.
LIBERTY := $(BUILD)/liberty
SS_SIMPLE_RVT := $(filter %/asap7sc7p5t_SIMPLE_RVT_$(CORNER)_nldm_211120.lib.gz,$(CELL_LIBS))
FF_SIMPLE_RVT := $(subst _$(CORNER)_,_FF_,$(SS_SIMPLE_RVT))
SS_SIMPLE_RVT_COPY := $(LIBERTY)/$(basename $(notdir $(SS_SIMPLE_RVT)))
SLOW_LIB_FILES := $(patsubst $(SS_SIMPLE_RVT),$(SS_SIMPLE_RVT_COPY),$(LIB_FILES))

$(SS_SIMPLE_RVT_COPY): flow/liberty_arcs.py $(SS_SIMPLE_RVT) $(FF_SIMPLE_RVT)
	@mkdir -p $(@D)
	@python3 flow/liberty_arcs.py $(SS_SIMPLE_RVT) $(FF_SIMPLE_RVT) $@.tmp > $(@D)/liberty_arcs.log \
	  || { cat $(@D)/liberty_arcs.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

export DESIGN_TOP := $(TOP)
export PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE_CELLS THREADS NETLIST SLOW_LIB_FILES FAST_LIB_FILES
export SDC_FILE := $(FUNC_SDC)

include tools/tools.mk
include tools/views.mk

FLOW_COMMON := flow/config.tcl flow/checks.tcl flow/repair.tcl flow/open_design.tcl $(FUNC_SDC) tools/tools.mk

.PHONY: all ci synth floorplan place ci-flow modes-check floorplan-check early picture clean-flow FORCE
all: gds handoff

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
	CCLK_GRADE=$(FLOW_GRADE) STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(REPORTS)/$(1)_ $(3) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# SYNTHESIS
$(STAMPS)/1_synth: FORCE tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) | $(STAMPS) $(LOGS) $(REPORTS)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) CCLK_GRADE=$(FLOW_GRADE)

$(NETLIST): $(STAMPS)/1_synth
	$(call run_stage,1_synth,,RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))
	@grep -h "^cells\|^registers\|^area" $(REPORTS)/1_synth_results.rpt | tr '\n' ' '
	@awk '/_ASAP7_75t_/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } END { printf "SLVT %.1f%%\n", 100 * slvt / cells }' $@

# FLOORPLAN AND POWER GRID
$(STAMPS)/2_1_floorplan: FORCE $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LIB_FILES) $(LEF_FILES) CCLK_GRADE=$(FLOW_GRADE)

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
BACK_END := flow/config.tcl flow/route_config.tcl flow/checks.tcl flow/repair.tcl flow/back_end_checks.tcl flow/open_corners.tcl flow/hold_repair.tcl $(FUNC_SDC) tools/tools.mk \
  $(SS_SIMPLE_RVT_COPY)
CLOCKED := $(BUILD)/4_cts
GLOBAL_ROUTED := $(BUILD)/5_1_global_route
ROUTED := $(BUILD)/5_2_route
ECO := $(BUILD)/5_3_eco
SPARED := $(BUILD)/5_4_spares
FINAL := $(BUILD)/6_final

.PHONY: cts global-route route eco spares final gds timing-signoff routed-picture
cts: $(CLOCKED).odb
global-route: $(GLOBAL_ROUTED).odb
route: $(ROUTED).odb
eco: $(ECO).odb
spares: $(SPARED).odb
final: $(FINAL).odb
gds: $(FINAL).gds

$(STAMPS)/4_cts: FORCE $(PLACED).odb $(BACK_END) flow/cts.tcl flow/report_clocks.tcl flow/report_corners.tcl flow/report_timing.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(FAST_LIB_FILES) CCLK_GRADE=$(FLOW_GRADE)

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

# SPARE CELLS
# Groups of spare cells for later metal-only changes go on the free sites of the routed
# database, with every other cell locked. Their tie nets are routed incrementally, and the nets
# whose wiring the router changed are counted from the DEF before and after.
SPARE_PLAN := $(BUILD)/spare_plan.tcl

$(STAMPS)/spare_plan: FORCE $(ECO).odb flow/spare_plan.py flow/spares_config.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LEF_FILES)

$(SPARE_PLAN): $(STAMPS)/spare_plan
	@python3 flow/spare_plan.py --def $(ECO).def --lef $(LEF_FILES) --config flow/spares_config.tcl \
	  --out $@ --report $(REPORTS)/spare_plan.rpt || { rm -f $@; exit 1; }

$(STAMPS)/5_4_spares: FORCE $(ECO).odb $(SPARE_PLAN) $(BACK_END) flow/spares_config.tcl flow/spares.tcl flow/rerouted_nets.py
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(SPARED).odb: $(STAMPS)/5_4_spares
	$(call run_stage,5_4_spares,$(ECO).odb,SPARE_PLAN=$(SPARE_PLAN) $(PNR_RUN) flow/spares.tcl)
	@grep "^spares:" $(LOGS)/5_4_spares.log
	@python3 flow/rerouted_nets.py --before $(ECO).def --after $(SPARED).def --new-prefix spare_ \
	  --report $(REPORTS)/5_4_spares_nets.rpt --label spares || { rm -f $@; exit 1; }

# FILL AND FINAL DATABASE
$(STAMPS)/6_final: FORCE $(SPARED).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FINAL).odb: $(STAMPS)/6_final
	$(call run_stage,6_final,$(SPARED).odb,$(PNR_RUN) flow/final.tcl)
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

# The release (make signoff): the whole sign-off runs of both levels on the same layout, one
# after the other, the hand-off views with their checks and their damaged copies (the context
# check against both levels' runs, and the lane check from the hand-off folder), the pins against
# release 1.4's, then the project's own checks on the same layout with the extracted parasitics
# of the 1.11 GHz run, the damaged copies of the spare, scan and property checks, and the power
# breakdown of both runs. Each step runs even after one has failed, and any failure fails the
# target.
# SIGNOFF_FLAGS takes --release or --record.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_RUN ?= $(SIGNOFF)/full
SIGNOFF_RUN_1250 ?= $(SIGNOFF)/full_1250

.PHONY: signoff

signoff: $(FINAL).gds
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN) || status=1; \
	signoff run signoff/$(TOP)_1250.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN_1250) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-context || status=1; \
	$(MAKE) --no-print-directory handoff-skew || status=1; \
	$(MAKE) --no-print-directory handoff-bad-inputs || status=1; \
	$(MAKE) --no-print-directory handoff-pins-check || status=1; \
	$(MAKE) --no-print-directory checks SPEF_SS=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  SPEF_FF=$(SIGNOFF_RUN)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory check-spares-bad-inputs || status=1; \
	$(MAKE) --no-print-directory check-scan-bad-inputs || status=1; \
	$(MAKE) --no-print-directory check-properties-bad-inputs || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory power-breakdown SIGNOFF_RUN=$(SIGNOFF_RUN_1250) LEVEL=$(TOP)_1250 || status=1; \
	exit $$status

# DRC BEYOND ONE DRAW
# The drc check judges a draw of 47 of the die's 231 windows, weighted by the signal wiring of
# each window, so the draws follow the routing. drc-plan makes the default draw and those of seeds
# 1 to 100 on the final layout (stopped once their windows are written) and prints which windows
# each reaches and the fewest seeds that reach them all. drc-seeds runs the chosen seeds, each
# with its own output folder, and drc-table names the windows that each run judged, against the
# plan. DRC_SEEDS and DRC_UNREACHED are the plan of release 2.3's layout (its run record).
DRC_SEEDS := 59 70 75 32 55 18 69 74 73 89 90 77 35 52 3 8 9 19 23 24 45 53
DRC_UNREACHED := 0.3 1.3 2.0 2.1 2.5 5.0 5.5 17.0 24.1 24.3 30.0 30.2 30.3
DRC_DEFAULT_RUN ?= $(SIGNOFF_RUN)
DRC_DRAWS := $(SIGNOFF)/drc_draws
DRC_JOBS ?= 4

.PHONY: drc-seeds drc-table drc-plan

drc-seeds: $(FINAL).gds
	@failed=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(TOP).toml --only drc --seed $$seed -j $(DRC_JOBS) --out $(SIGNOFF)/drc_seed_$$seed || failed=1; \
	done; \
	test $$failed -eq 0

drc-table:
	@python3 checks/drc_cover.py --def $(FINAL).def --gds $(FINAL).gds --jobs $(THREADS) \
	  --unreached "$(DRC_UNREACHED)" default=$(DRC_DEFAULT_RUN) \
	  $(foreach seed,$(DRC_SEEDS),$(seed)=$(SIGNOFF)/drc_seed_$(seed))

drc-plan: $(FINAL).gds
	@python3 flow/drc_windows.py --def $(FINAL).def --gds $(FINAL).gds --root $(DRC_DRAWS) draw \
	  --config signoff/$(TOP).toml --jobs 2 --parallel 3 default $(shell seq 1 100)
	@python3 flow/drc_windows.py --def $(FINAL).def --gds $(FINAL).gds --root $(DRC_DRAWS) plan

# Power of the sign-off run by class, unit, SRAM and register clock, into BREAKDOWN
BREAKDOWN ?= $(SIGNOFF_RUN)/breakdown

.PHONY: power-breakdown

LEVEL ?= $(TOP)

power-breakdown:
	@python3 checks/power_breakdown.py $(SIGNOFF_RUN) --config signoff/$(LEVEL).toml --clock cclk --out $(BREAKDOWN)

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

# CLOCK CELLS
# The buffers and clock gates that drive the final layout's clock nets
.PHONY: clock-cells

clock-cells: $(FINAL).odb flow/clock_cells.py
	@python3 flow/clock_cells.py $(FINAL).def

clean-flow:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# Every step runs even after one has failed, so that a run reports all of them.
CI := build/ci
CI_STEPS := grade-check model unit function properties ci-flow equiv early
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

# The 1.25 GHz level's design file against its generator, and against a damaged copy, which
# must fail
.PHONY: grade-check grade-files

grade-check:
	@mkdir -p $(CI)
	@python3 flow/grade_design.py $(DESIGN_JSON) --period-ns $(GRADE_PERIOD_NS) --check $(GRADE_DESIGN_JSON)
	@sed 's/"period_ns": $(GRADE_PERIOD_NS)/"period_ns": 0.81/' $(GRADE_DESIGN_JSON) > $(CI)/grade_damaged.json
	@if python3 flow/grade_design.py $(DESIGN_JSON) --period-ns $(GRADE_PERIOD_NS) --check $(CI)/grade_damaged.json > $(CI)/grade_damaged.log; \
	  then echo "grade-check: FAIL, a damaged design file passed"; exit 1; \
	  else echo "grade-check: the damaged copy fails as it must"; fi

grade-files:
	python3 flow/grade_design.py $(DESIGN_JSON) --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_DESIGN_JSON)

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
# The checks whose result depends on cclk's period run at each grade: CHECK_GRADE chooses the
# functional constraints' grade and the design file whose period the benches take.
CHECK_GRADE ?= 1110
CHECK_DESIGN = $(if $(filter $(FLOW_GRADE),$(CHECK_GRADE)),$(GRADE_DESIGN_JSON),$(DESIGN_JSON))
CHECK_BENCH = tb/voghera_enc_tb.sv
SCAN_SPARE_PREFIX := spare_
SPEF_SS ?=
SPEF_FF ?=
CHECK_TARGETS := check-window check-skew check-duty check-slvt check-utilization check-latency check-x \
  check-scan check-spares check-capture check-properties
GRADE_CHECK_TARGETS := check-window check-skew check-latency check-x check-properties

.PHONY: checks checks-bad-inputs $(CHECK_TARGETS)

# Every check runs even after one has failed: all of them at 1.11 GHz, then those that depend on
# the period again at 1.25 GHz, in a folder of their own.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check CHECK_GRADE=1110 || failed="$$failed $$check"; \
	done; \
	for check in $(GRADE_CHECK_TARGETS); do \
	  echo "$$check at the $(FLOW_GRADE) grade"; \
	  $(MAKE) --no-print-directory $$check CHECK_GRADE=$(FLOW_GRADE) CHECKS=$(CHECKS)/grade_$(FLOW_GRADE) \
	    || failed="$$failed $$check@$(FLOW_GRADE)"; \
	done; \
	test -z "$$failed" || { echo "checks: failed:$$failed"; exit 1; }; \
	echo "checks: all $(words $(CHECK_TARGETS) $(GRADE_CHECK_TARGETS)) passed"

$(CHECKS):
	@mkdir -p $@

# $(call timing_check,SCRIPT) runs the script at SS and at FF, each corner in a session of its own.
define timing_check
	@failed=0; \
	for corner in SS FF; do \
	  case $$corner in \
	    SS) libs="$(LIB_FILES)"; spef="$(SPEF_SS)" ;; \
	    FF) libs="$(FAST_LIB_FILES)"; spef="$(SPEF_FF)" ;; \
	  esac; \
	  log=$(CHECKS)/$(1)_$$corner.log; status=0; \
	  DESIGN=$(CHECK_STAGE).odb SDC_FILE=$(FUNC_SDC) CCLK_GRADE=$(CHECK_GRADE) CORNER=$$corner LIB_FILES="$$libs" SPEF_FILE="$$spef" \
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

check-duty: | $(CHECKS)
	$(call timing_check,lane_duty)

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
	@CHECK_BUILD=$(CHECKS)/latency SIMULATE="$(SIM_CHECK) voghera_enc_tb" DESIGN_JSON=$(CHECK_DESIGN) BENCH=$(CHECK_BENCH) \
	  checks/decision_latency.sh

check-x:
	@CHECK_BUILD=$(CHECKS)/reset_x SIMULATE="$(SIM_CHECK) reset_x_tb" SIM_NETLIST="$(SIM_NETLIST)" NETLIST=$(CHECK_SYNTH) \
	  DESIGN_JSON=$(CHECK_DESIGN) \
	  checks/reset_x.sh

check-scan:
	@SIMULATE="$(SIM_CHECK) scan_shift_tb $(SIM_NETLIST)" SPARE_PREFIX=$(SCAN_SPARE_PREFIX) \
	  checks/scan_shift.sh $(CHECK_NETLIST) $(SCAN_CHAINS)

# Load, one capture and unload of every chain. CAPTURE_FLOP, the LOSSLESS register, must be loaded
# and read by shift and be the source of no unknown at the result flops of the bit packer that it
# feeds. No flop may see an unknown clock edge, and at most CAPTURE_MOST_X flops (release 2.0's
# count) may capture an unknown value in any one capture.
CAPTURE_FLOP := u_reg_file.lossless_q
CAPTURE_PACKER := u_bit_packer_1
CAPTURE_MOST_X := 207

.PHONY: check-capture check-properties

check-capture:
	@CHECK_BUILD=$(CHECKS)/capture SIMULATE="$(SIM_CHECK) scan_capture_tb $(SIM_NETLIST)" \
	  CAPTURE_FLOP=$(CAPTURE_FLOP) CAPTURE_PACKER=$(CAPTURE_PACKER) CAPTURE_MOST_X=$(CAPTURE_MOST_X) \
	  checks/scan_capture.sh $(CHECK_NETLIST) $(SCAN_CHAINS)

# Every bench run with the property checkers that PROPERTY_CHECKERS names bound into the design
PROPERTY_CHECKERS := tb/voghera_enc_checks.sv

check-properties:
	@SIMULATE="$(SIM_CHECK) voghera_enc_tb" DESIGN_JSON=$(CHECK_DESIGN) CHECKERS=$(PROPERTY_CHECKERS) \
	  CHECK_BUILD=$(CHECKS)/properties checks/bench_properties.sh

# Each check must fail on a damaged copy of its input, made in $(CHECKS)/bad.
checks-bad-inputs:
	@STAGE=$(CHECK_STAGE) SCAN_NETLIST=$(CHECK_NETLIST) PNR_RUN="$(PNR_RUN)" SIM_CHECK="$(SIM_CHECK)" \
	  SIM_NETLIST="$(SIM_NETLIST)" checks/bad_inputs.sh

# SPARE CHECK
# Reach, whole groups and tied inputs on the final layout. CHANGE_CONFIG names the configurations
# of metal-only changes whose connections use spare cells.
SPARES_CHECK_DEF ?= $(FINAL).def
CHANGE_CONFIG ?=

.PHONY: check-spares check-spares-bad-inputs

check-spares:
	@python3 checks/spares.py --def $(SPARES_CHECK_DEF) --lef $(LEF_FILES) --config flow/spares_config.tcl \
	  $(if $(CHANGE_CONFIG),--change $(CHANGE_CONFIG))

check-spares-bad-inputs: $(FINAL).odb
	@SPARES_DEF=$(FINAL).def SPARES_BAD=$(CHECKS)/bad_spares LEF_FILES="$(LEF_FILES)" checks/spares_bad_inputs.sh

# PROPERTY AND SCAN CHECKS ON DAMAGED INPUTS
# The property checkers run on copies of the sources with mutants 21 and 109 planted. The copy's
# design file names its own sources.
CHECK_SOURCE := $(CHECKS)/source
SOURCE_FILES := design.json $(sort $(wildcard rtl/*.sv rtl/models/* tb/*.sv tests/cases/*))

.PHONY: properties check-properties-bad-inputs check-scan-bad-inputs

$(CHECK_SOURCE)/design.json: $(SOURCE_FILES)
	@rm -rf $(CHECK_SOURCE) && mkdir -p $(CHECK_SOURCE)
	@cp --parents $(SOURCE_FILES) $(CHECK_SOURCE)
	@python3 -c 'import json, sys; root = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  d["files"] = [root + f for f in d["files"]]; d["inc"] = [root + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [root + f for f in b["files"]]; b["inc"] = [root + f for f in b["inc"]]; \
	  b["data"] = [root + f for f in b["data"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(CHECK_SOURCE)/

check-properties-bad-inputs: $(CHECK_SOURCE)/design.json
	@SIMULATE="$(SIM_CHECK) voghera_enc_tb" SOURCE_ROOT=$(CHECK_SOURCE) BAD=$(CHECKS)/bad_properties \
	  checks/bench_properties_bad.sh

# The bench's property checkers on the RTL at both grades and on the planted mutants, for CI
properties:
	@$(MAKE) --no-print-directory check-properties CHECKS=$(CI)/checks
	@$(MAKE) --no-print-directory check-properties CHECK_GRADE=$(FLOW_GRADE) CHECKS=$(CI)/checks/grade_$(FLOW_GRADE)
	@$(MAKE) --no-print-directory check-properties-bad-inputs CHECKS=$(CI)/checks

# The scan checks on a copy of the final netlist with the LOSSLESS register's scan link cut, and
# the capture check on a copy whose first clock gate takes its enable from a synchronizer
check-scan-bad-inputs: $(FINAL).odb
	@BAD=$(CHECKS)/bad_scan SCAN_NETLIST=$(FINAL).v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_FLOP=$(CAPTURE_FLOP) \
	  SPARE_PREFIX=$(SCAN_SPARE_PREFIX) CAPTURE_PACKER=$(CAPTURE_PACKER) SIM_CHECK="$(SIM_CHECK)" \
	  SIM_NETLIST="$(SIM_NETLIST)" checks/scan_bad_inputs.sh

# PICTURE OF THE SPARE GROUPS
SPARES_PICTURE := runs/$(TOP)_spares.png

.PHONY: picture-spares

picture-spares: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(FINAL).odb flow/picture_spares.tcl
	@DEF=$(FINAL).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_spares.tcl \
	  > $(LOGS)/picture_spares.log 2>&1 || { tail -5 $(LOGS)/picture_spares.log; exit 1; }
	@echo "picture: $@"

# METAL-ONLY CHANGE
# A later change that joins spare cells by metal alone. CHANGE_CONFIG names its configuration
# (connections, routed layers and names). A routing session on the final DEF routes only the
# changed nets below the held layers, their wiring is put into the final DEF, and the final stage
# and GDS merge follow. The change's sign-off configuration freezes everything else against the
# final DEF.
CHANGE := build/change
CHANGE_LOGS := $(CHANGE)/logs
CHANGE_REPORTS := $(CHANGE)/reports
CHANGE_STAMPS := $(CHANGE)/stamps
CHANGE_ROUTED := $(CHANGE)/5_7_route
CHANGE_SPLICED := $(CHANGE)/5_8_change
CHANGE_FINAL := $(CHANGE)/6_final
CHANGE_PREFIX := change_

.PHONY: change change-gds change-layers

change: $(CHANGE_FINAL).odb
change-gds: $(CHANGE_FINAL).gds

$(CHANGE_LOGS) $(CHANGE_REPORTS) $(CHANGE_STAMPS):
	@mkdir -p $@

define run_change_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	CCLK_GRADE=$(FLOW_GRADE) STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_PREFIX=$(CHANGE_REPORTS)/$(1)_ $(3) > $(CHANGE_LOGS)/$(1).log 2>&1 \
	  || { tail -25 $(CHANGE_LOGS)/$(1).log; echo "$(1): FAILED, see $(CHANGE_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

$(CHANGE_STAMPS)/5_7_route: FORCE $(FINAL).odb flow/route_config.tcl $(CHANGE_CONFIG) flow/eco_route.tcl tools/tools.mk | $(CHANGE_STAMPS)
	@test -n "$(CHANGE_CONFIG)" || { echo "change: CHANGE_CONFIG must name the change's configuration"; exit 1; }
	@flow/stamp.sh $@ $(filter-out FORCE,$^) -- $(LEF_FILES)

$(CHANGE_ROUTED).def: $(CHANGE_STAMPS)/5_7_route | $(CHANGE_LOGS) $(CHANGE_REPORTS)
	$(call run_change_stage,5_7_route,$(FINAL).def,ECO_CONFIG=$(CHANGE_CONFIG) $(PNR_RUN) flow/eco_route.tcl)

$(CHANGE_STAMPS)/5_8_change: FORCE $(CHANGE_ROUTED).def flow/eco_splice.py flow/eco_load.tcl flow/rerouted_nets.py tools/tools.mk | $(CHANGE_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(CHANGE_SPLICED).odb: $(CHANGE_STAMPS)/5_8_change | $(CHANGE_LOGS) $(CHANGE_REPORTS)
	@python3 flow/eco_splice.py --start $(FINAL).def --routed $(CHANGE_ROUTED).def \
	  --nets $(CHANGE_REPORTS)/5_7_route_nets.rpt --prefix $(CHANGE_PREFIX) --out $(CHANGE)/spliced.def --label "change splice"
	$(call run_change_stage,5_8_change,$(CHANGE)/spliced.def,$(PNR_RUN) flow/eco_load.tcl)
	@python3 flow/rerouted_nets.py --before $(FINAL).def --after $(CHANGE_SPLICED).def --new-prefix $(CHANGE_PREFIX) \
	  --report $(CHANGE_REPORTS)/5_8_change_nets.rpt --label change || { rm -f $@; exit 1; }

$(CHANGE_STAMPS)/6_final: FORCE $(CHANGE_SPLICED).odb $(BACK_END) flow/final.tcl flow/report_corners.tcl flow/report_timing.tcl flow/report_clocks.tcl | $(CHANGE_STAMPS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(CHANGE_FINAL).odb: $(CHANGE_STAMPS)/6_final
	$(call run_change_stage,6_final,$(CHANGE_SPLICED).odb,$(PNR_RUN) flow/final.tcl)

$(CHANGE_FINAL).gds: $(CHANGE_FINAL).odb flow/merge_gds.py
	@$(PYTHON_EXE) flow/merge_gds.py --def $(CHANGE_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ > $(CHANGE_LOGS)/6_gds.log 2>&1 \
	  || { tail -5 $(CHANGE_LOGS)/6_gds.log; echo "gds: FAILED, see $(CHANGE_LOGS)/6_gds.log"; exit 1; }

# Layers of the GDS that differ from the release's, shape by shape in the top cell
change-layers: $(CHANGE_FINAL).gds $(FINAL).gds flow/gds_layers.py
	@$(PYTHON_EXE) flow/gds_layers.py --before $(FINAL).gds --after $(CHANGE_FINAL).gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(CHANGE)/gds_layers.rpt && cat $(CHANGE)/gds_layers.rpt

# HAND-OFF
# Views of the final block for the level above, from the layout that HANDOFF_FINAL names (its
# .odb, .def, .v and .gds), the flow's final stage unless given. The Liberty, SPEF and SDC files
# of a corner come from sessions of their own, with only that corner's libraries loaded.
HANDOFF := build/handoff
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS_SS := $(LIB_FILES)
HANDOFF_LIBS_TT := $(subst _$(CORNER)_,_TT_,$(CELL_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_FF := $(FAST_LIB_FILES)
HANDOFF_MODES := func shift

# The block is handed off at both grades of cclk, each under the name of its sign-off level. The
# models and the functional constraints are written once a grade and corner, the SPEF and the
# shift constraints, which have no grade, once a corner under the 1.11 GHz name.
HANDOFF_GRADES := 1110 1250
HANDOFF_LEVEL_1110 := $(TOP)
HANDOFF_LEVEL_1250 := $(TOP)_1250
HANDOFF_MODELS_1110 := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_LEVEL_1110)_$(corner).lib)
HANDOFF_MODELS_1250 := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_LEVEL_1250)_$(corner).lib)
HANDOFF_MODELS := $(HANDOFF_MODELS_1110) $(HANDOFF_MODELS_1250)
HANDOFF_TIMING := $(HANDOFF_MODELS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$(HANDOFF_LEVEL_$(grade))_func_$(corner).sdc) $(HANDOFF)/$(TOP)_shift_$(corner).sdc)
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
# A file is named LEVEL_MODE_CORNER, and its session takes the corner's libraries and SPEF and
# the level's grade.
handoff_corner_env = VIEW_CORNERS=$(1) VIEW_LIBS_$(1)="$(HANDOFF_LIBS_$(1))" VIEW_SPEF_$(1)=$(HANDOFF)/$(TOP)_$(1).spef

# Mode, corner and grade of a file, from the words of its name
handoff_mode = $(filter $(HANDOFF_MODES),$(subst _, ,$(1)))
handoff_corner = $(filter $(HANDOFF_CORNERS),$(subst _, ,$(1)))
handoff_grade = $(or $(filter $(HANDOFF_GRADES),$(subst _, ,$(1))),$(firstword $(HANDOFF_GRADES)))

$(HANDOFF_SDCS): $(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_FINAL).odb flow/handoff_sdc.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_sdc_$*,$(HANDOFF_FINAL).odb,SDC_FILE=constraints/$(call handoff_mode,$*).sdc \
	  CCLK_GRADE=$(call handoff_grade,$*) $(call handoff_corner_env,$(call handoff_corner,$*)) $(PNR_RUN) flow/handoff_sdc.tcl)

# The lane check sources its helper from its own folder.
$(HANDOFF)/lane_window.tcl $(HANDOFF)/open_timing.tcl: $(HANDOFF)/%.tcl: checks/%.tcl | $(HANDOFF)
	@cp $< $@

# Abstract
$(HANDOFF)/$(TOP).lef: $(HANDOFF_FINAL).odb flow/handoff_abstract.tcl flow/config.tcl | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_lef,$(HANDOFF_FINAL).odb,$(PNR_RUN) flow/handoff_abstract.tcl)

# Timing views
# The timing model counts a port's driving cell into every arc, and the level above adds its own
# driver again, so the views are written from a copy of the constraints without it, one a grade
# with the grade set in its first line.
# The models of the two grades differ in cclk's minimum_period arc alone, into which the writer
# counts the setup uncertainty, so it is 2 ps longer at 1.11 GHz (18 against 16 ps) at every
# corner of release 2.0. Each level therefore gets models of its own.
$(HANDOFF)/%_views.sdc: $(FUNC_SDC) | $(HANDOFF)
	@{ echo "set ::CCLK_GRADE $(call handoff_grade,$*)"; grep -v -w set_driving_cell $<; } > $@

# The SPEF is OpenROAD's extraction of the final DEF, as the sign-off's is, because the router's
# own extraction put some port paths up to 7 ps away from the sign-off. The router writes the
# model from it, with the timer settings for views that the tools name (PNR_VIEW_SETUP).
HANDOFF_EXTRACT_RUN := openroad -no_init -no_splash -exit

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_FINAL).odb flow/handoff.tcl | $(HANDOFF) $(LOGS)
	$(call run_stage,handoff_spef_$*,$(HANDOFF_FINAL).def,HANDOFF_STEP=parasitics HANDOFF_VIEW=$* LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_EXTRACT_RUN) flow/handoff.tcl)

# A model's library is named after its level and corner (voghera_enc_1250_SS), its cell after the block.
HANDOFF_MODEL_INPUTS := $(HANDOFF_FINAL).odb flow/handoff.tcl flow/checks.tcl $(PNR_VIEW_SETUP)
handoff_model = $(call run_stage,handoff_$(notdir $(basename $@)),$(HANDOFF_FINAL).odb,HANDOFF_STEP=model \
  HANDOFF_VIEW=$(patsubst $(TOP)_%,%,$(notdir $(basename $@))) LIB_FILES="$(HANDOFF_LIBS_$(1))" SPEF_FILE=$< \
  SDC_FILE=$(word 2,$^) TIMER_SETUP=$(PNR_VIEW_SETUP) $(PNR_RUN) flow/handoff.tcl)

$(HANDOFF_MODELS_1110): $(HANDOFF)/$(HANDOFF_LEVEL_1110)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(HANDOFF_LEVEL_1110)_views.sdc \
  $(HANDOFF_MODEL_INPUTS) | $(HANDOFF) $(LOGS)
	$(call handoff_model,$*)

$(HANDOFF_MODELS_1250): $(HANDOFF)/$(HANDOFF_LEVEL_1250)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(HANDOFF_LEVEL_1250)_views.sdc \
  $(HANDOFF_MODEL_INPUTS) | $(HANDOFF) $(LOGS)
	$(call handoff_model,$*)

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
	  for model in $(HANDOFF_MODELS); do \
	    awk -v view=$$model '$(HANDOFF_PORTS) \
	      FILENAME != ARGV[1] && /^ *pin *\(/ { name = $$0; sub(/^ *pin *\( *"?/, "", name); sub(/"? *\).*/, "", name); seen[name] = 1 } \
	      END { for (name in supply) skip[name] = 1; $(HANDOFF_COMPARE) }' $(HANDOFF_FINAL).def $$model || failed=1; \
	  done; \
	  exit $$failed ) > $(LOGS)/handoff_check.log 2>&1; status=$$?; \
	  grep "^FAIL" $(LOGS)/handoff_check.log; grep "holds the" $(LOGS)/handoff_check.log; \
	  test $$status -eq 0 || { echo "handoff: FAILED, see $(LOGS)/handoff_check.log"; exit 1; }; \
	  echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	@$(MAKE) --no-print-directory handoff-timing

# PINS AGAINST RELEASE 1.4
# The pin order file must equal release 1.4's, and the abstract must hold the same pin shapes
# (tests/cases/release_1_4_pins.txt is that release's pin order file, and
# tests/cases/release_1_4_lef_pins.txt was written by checks/lef_pins.py --write from its LEF).
.PHONY: handoff-pins-check

handoff-pins-check: $(HANDOFF)/$(TOP)_pins.txt $(HANDOFF)/$(TOP).lef
	@if cmp -s $(HANDOFF)/$(TOP)_pins.txt tests/cases/release_1_4_pins.txt; then \
	  echo "PASS handoff pins: the pin order file equals release 1.4's"; \
	else \
	  diff tests/cases/release_1_4_pins.txt $(HANDOFF)/$(TOP)_pins.txt | head -10; \
	  echo "FAIL handoff pins: the pin order file differs from release 1.4's"; exit 1; \
	fi
	@python3 checks/lef_pins.py $(HANDOFF)/$(TOP).lef --reference tests/cases/release_1_4_lef_pins.txt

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
	    SS) libs="$(LIB_FILES)" ;; \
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
# check and clock, and at every port) of the committed constraints, read the same way at the
# file's grade, within 0.5 ps. Each model must have setup and hold from every tile port to both
# edges of its own clock, within the tile port window. The context check, which needs whole
# sign-off runs of the same layout at both levels and so runs in make signoff, puts each model
# under a wrapper with the functional hand-off SDC of its corner and level, and holds its port
# slacks to that level's block-level run at that corner.
# sta repeats that run from its own constraints and parasitics, because the router's timer
# counts an output budget's reference register early for setup where sign-off's counts it late.
CONTEXT_WRAPPER := tests/cases/handoff_context
HANDOFF_TIMING_CHECKS := handoff-sdc-check handoff-window
SIGNOFF_RUN_1110 = $(SIGNOFF_RUN)

.PHONY: handoff-timing handoff-bad-inputs $(HANDOFF_TIMING_CHECKS)

# Every check runs even after one has failed.
handoff-timing:
	@failed=""; \
	for check in $(HANDOFF_TIMING_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "handoff timing: failed:$$failed"; exit 1; }; \
	echo "handoff timing: all $(words $(HANDOFF_TIMING_CHECKS)) checks passed"

# One NAME:MODE:CORNER:GRADE a hand-off SDC, NAME being its file name without .sdc
HANDOFF_SDC_CASES := $(foreach name,$(notdir $(HANDOFF_SDCS:.sdc=)),\
  $(name):$(call handoff_mode,$(name)):$(call handoff_corner,$(name)):$(call handoff_grade,$(name)))

handoff-sdc-check: | $(LOGS) $(REPORTS)
	@failed=0; \
	for case in $(HANDOFF_SDC_CASES); do \
	  set -- $$(echo $$case | tr : ' '); name=$$1; mode=$$2; corner=$$3; grade=$$4; \
	  case $$corner in $(foreach corner,$(HANDOFF_CORNERS),($(corner)) libs="$(HANDOFF_LIBS_$(corner))" ;;) esac; \
	  block=$(REPORTS)/handoff_sdc_$${name}_block; own=$(REPORTS)/handoff_sdc_$$name; status=0; \
	  env CCLK_GRADE=$$grade VIEW_CORNERS=$$corner "VIEW_LIBS_$$corner=$$libs" VIEW_SPEF_$$corner=$(HANDOFF)/$(TOP)_$$corner.spef \
	    DESIGN=$(HANDOFF_FINAL).odb SDC_FILE=constraints/$$mode.sdc FIGURES=$$block.tsv \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_sdc.tcl > $$block.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    echo "handoff sdc $$name: the committed constraints' run failed, see $$block.log"; failed=1; continue; \
	  fi; \
	  env CCLK_GRADE=$$grade VIEW_CORNERS=$$corner "VIEW_LIBS_$$corner=$$libs" VIEW_SPEF_$$corner=$(HANDOFF)/$(TOP)_$$corner.spef \
	    DESIGN=$(HANDOFF_FINAL).odb SDC_FILE=$(HANDOFF)/$$name.sdc FIGURES=$$own.tsv REFERENCE=$$block.tsv \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_sdc.tcl > $$own.log 2>&1 || status=$$?; \
	  grep -E "^FAIL |^handoff sdc .*: (PASS|FAIL)" $$own.log; \
	  if [ $$status -ne 0 ] || ! grep -q ": PASS," $$own.log; then \
	    echo "handoff sdc $$name: failed with exit status $$status, see $$own.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

handoff-window:
	@python3 checks/handoff_window.py $(foreach model,$(HANDOFF_MODELS),$(patsubst $(TOP)_%,%,$(notdir $(basename $(model))))=$(model))

# One LEVEL:CORNER:RUN a context run, RUN being the level's sign-off run. Each run must hold
# timing/func/CORNER at every corner.
HANDOFF_CONTEXT_CASES := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_LEVEL_$(grade)):$(corner):$(SIGNOFF_RUN_$(grade))))

handoff-context: | $(LOGS) $(REPORTS)
	@failed=0; \
	for case in $(HANDOFF_CONTEXT_CASES); do \
	  set -- $$(echo $$case | tr : ' '); level=$$1; corner=$$2; run=$$3; \
	  case $$corner in $(foreach corner,$(HANDOFF_CORNERS),($(corner)) libs="$(HANDOFF_LIBS_$(corner))" ;;) esac; \
	  block=$(REPORTS)/handoff_context_block_$${level}_$$corner; chip=$(REPORTS)/handoff_context_$${level}_$$corner; status=0; \
	  CORNER=$$corner MODE=func SIGNOFF_RUN=$$run NETLIST=$(HANDOFF_FINAL).v LIB_FILES="$$libs" FIGURES=$$block.tsv \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -exit checks/handoff_block.tcl > $$block.log 2>&1 || status=$$?; \
	  CORNER=$$corner LIB_FILES="$$libs" MODEL=$(HANDOFF)/$${level}_$$corner.lib SDC_FILE=$(HANDOFF)/$${level}_func_$$corner.sdc \
	    WRAPPER=$(CONTEXT_WRAPPER).v WRAPPER_TOP=$(TOP)_context BLOCK_INSTANCE=u_block FIGURES=$$chip.tsv \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_context.tcl > $$chip.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    tail -3 $$block.log $$chip.log; echo "handoff context $$level $$corner: a run failed, see $$block.log and $$chip.log"; \
	    failed=1; continue; \
	  fi; \
	  python3 checks/handoff_context.py --level $$level --corner $$corner --signoff $$run/timing/func/$$corner/sta.tsv \
	    --block $$block.tsv --context $$chip.tsv || failed=1; \
	done; \
	test $$failed -eq 0

# Each check must fail on a damaged copy of its input, made in $(REPORTS)/handoff_bad: an SDC
# without a clock, with a budget changed or still calling the helper, the other grade's SDC in
# place of the right one or the right one with the other grade's crossing bound, a model without
# a tile arc or with a setup outside the window, a model with the old underated output arcs, and
# models whose reset recovery arc takes the clock insertion off again, whose credit arcs carry it
# or whose credit arcs are 7.5 ps short. The damaged SDC are those of SS at both grades, the
# damaged models those of SS and TT, each timed in context at the grade named.
handoff_bad_run = $(call handoff_corner_env,$(2)) python3 checks/handoff_bad_inputs.py --corner $(2) --groups $(3) \
  --sdc $(HANDOFF)/$(HANDOFF_LEVEL_$(1))_func_$(2).sdc \
  --other-grade-sdc $(HANDOFF)/$(HANDOFF_LEVEL_$(filter-out $(1),$(HANDOFF_GRADES)))_func_$(2).sdc \
  --model $(HANDOFF)/$(HANDOFF_LEVEL_$(1))_$(2).lib --work $(REPORTS)/handoff_bad/$(HANDOFF_LEVEL_$(1))_$(2) \
  --reference $(REPORTS)/handoff_sdc_$(HANDOFF_LEVEL_$(1))_func_$(2)_block.tsv \
  --requires $(REPORTS)/handoff_context_block_$(HANDOFF_LEVEL_$(1))_$(2).tsv \
  --sdc-check "CCLK_GRADE=$(1) DESIGN=$(HANDOFF_FINAL).odb timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_sdc.tcl" \
  --window-check "python3 checks/handoff_window.py" \
  --context-run "CORNER=$(2) LIB_FILES='$(HANDOFF_LIBS_$(2))' SDC_FILE=$(HANDOFF)/$(HANDOFF_LEVEL_$(1))_func_$(2).sdc \
    WRAPPER=$(CONTEXT_WRAPPER).v WRAPPER_TOP=$(TOP)_context BLOCK_INSTANCE=u_block \
    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/handoff_context.tcl" \
  --context-compare "python3 checks/handoff_context.py --corner $(2) --signoff $(SIGNOFF_RUN_$(1))/timing/func/$(2)/sta.tsv \
    --block $(REPORTS)/handoff_context_block_$(HANDOFF_LEVEL_$(1))_$(2).tsv --context \$$FIGURES"

handoff-bad-inputs: | $(REPORTS)
	@failed=0; \
	$(call handoff_bad_run,1110,SS,sdc window context) || failed=1; \
	$(call handoff_bad_run,1250,SS,sdc context) || failed=1; \
	$(call handoff_bad_run,1110,TT,window context) || failed=1; \
	test $$failed -eq 0
