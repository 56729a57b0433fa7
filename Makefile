# DESIGN
TOP := voghera_enc
DESIGN_JSON := design.json
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
endif
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# KIT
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
LIB_FILES := $(CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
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
PICTURE := runs/$(TOP)_placed.png

export DESIGN_TOP := $(TOP)
export PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE_CELLS THREADS NETLIST
export SDC_FILE := $(FUNC_SDC)

include tools/tools.mk

FLOW_COMMON := flow/config.tcl flow/checks.tcl flow/open_design.tcl $(FUNC_SDC) tools/tools.mk

.PHONY: all ci synth floorplan place ci-flow modes-check floorplan-check early picture clean-flow FORCE
all: place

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

# CHECKS
ci: ci-flow early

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

$(PICTURE): $(PLACED).odb flow/picture.tcl
	@DEF=$(PLACED).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

clean-flow:
	rm -rf $(BUILD)
