TOP := lilac_frm
BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
CONFIG := signoff/$(TOP).toml

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, not on the inputs themselves. The stamp is
# rewritten only when the files' contents or the settings change, so a fresh checkout
# over an old build remakes only what really changed.
define content_rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
content = $(eval $(call content_rule,$(1),$(2),$(3)))$(STAMPS)/$(1).sha256

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/$(TOP)_func.sdc

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS := fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64
MACRO_LIB_FILES := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEF_FILES := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Threshold flavours for synthesis. SLVT joins only if RVT and LVT miss the clock, and
# then stays under 28% of the cells.
VTS := RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIB_FILES := $(call corner_libs,SS)
CELL_LEF_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Plain flops are limited to those with an SDFH twin, since the flow swaps them for scan
# flops after the floorplan. Async-reset flops stay free for the reset synchronizers.
# Fractional drives, scan flops and clock gates are barred as in the kit's own flow.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# STAGES
SYNTH_NETLIST := $(BUILD)/1_synth.v
include tools/tools.mk
-include flow/stages.mk
-include scripts/checks.mk
PLACED_DEF ?= $(BUILD)/6_detail_place.def
PLACED_NETLIST ?= $(BUILD)/6_detail_place.v
FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/final.gds

.PHONY: synth floorplan pdn scan global_place place bench model signoff clean FORCE
synth: $(SYNTH_NETLIST)

stage_database = $(BUILD)/$(filter %_$(1),$(STAGES)).odb
floorplan: $(call stage_database,floorplan)
pdn: $(call stage_database,pdn)
scan: $(call stage_database,scan)
global_place: $(call stage_database,global_place)
place: $(PLACED_DEF)

# VERIFICATION
bench:
	@if [ -x tb/run_bench.sh ]; then tb/run_bench.sh; \
	else signoff run $(CONFIG) -j 4 --only design,bench --out build/bench; fi

-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so there is no model to run"; exit 1
endif

-include tb/proofs/proofs.mk

# SIGN-OFF
# From a clean checkout this builds the level through synthesis, layout and GDS,
# runs the whole sign-off in both modes, whose record check compares the run's
# figures with runs/signoff.csv, then runs the project's own checks on the
# routed layout. Every step runs even after another has failed, and the target
# fails if any did. `make release` does the same under sign-off's release bars,
# where an open item fails. `make record` writes the run's figures to
# runs/signoff.csv after a change that moves them (RECORD_ONLY names checks to
# renew alone), and the file is committed with that change.
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_INPUTS := $(SYNTH_NETLIST) $(FINAL_FILES) $(FINAL_GDS) $(FINAL_PICTURE)
RECORD_ONLY ?=

signoff_run = mkdir -p $(LOGS); status=0; \
  signoff run $(CONFIG) -j 4 $(1) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks 2>&1 | tee $(LOGS)/checks.log || status=1; \
  exit $$status

.PHONY: release record
signoff: $(SIGNOFF_INPUTS)
	@$(call signoff_run,)

release: $(SIGNOFF_INPUTS)
	@$(call signoff_run,--release)

record: $(SIGNOFF_INPUTS)
	@mkdir -p $(LOGS)
	signoff run $(CONFIG) -j 4 --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY)) --out build/signoff/record \
	  2>&1 | tee $(LOGS)/record.log

# HAND-OFF
# The views and the lane report are made from the routed layout of one run.
# HANDOFF_BUILD may name the folder of an earlier run, whose files are then
# read as they stand, and HANDOFF_COMMIT the commit that built it.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
platform_corner = $(patsubst $(1):%,%,$(filter $(1):%,SS:slow TT:typical FF:fast))

# A document made from an earlier run must name that run's commit, not ours.
check_commit = if [ "$(HANDOFF_BUILD)" != "$(BUILD)" ] && [ "$(origin HANDOFF_COMMIT)" = file ]; then \
  echo "HANDOFF_COMMIT must name the commit that built $(HANDOFF_BUILD)"; exit 1; fi

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_$(mode)_%.lib))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc) $(HANDOFF_MODELS) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_INPUTS := $(HANDOFF_BUILD)/final.odb $(HANDOFF_BUILD)/final.spef flow/handoff.tcl $(LAYOUT_COMMON)

handoff_run = mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(LOGS); \
  RESULTS_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  THREADS=$(PNR_THREADS) LIBERTY_DIR=$(LIBERTY_DIR) $(1) \
  $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(LOGS)/$(2).log 2>&1 \
  || { tail -n 20 $(LOGS)/$(2).log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_WORK)/$(TOP)_func_model.sdc &: \
    $(HANDOFF_INPUTS) | $(MENDED_LIBERTY)
	$(call handoff_run,VIEW=constraints MODE=func SDC_FILE=$(FUNC_SDC),handoff_func)

$(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_WORK)/$(TOP)_shift_model.sdc &: $(HANDOFF_INPUTS) | $(MENDED_LIBERTY)
	$(call handoff_run,VIEW=constraints MODE=shift SDC_FILE=constraints/$(TOP)_shift.sdc,handoff_shift)

# One session a mode and corner, so that each model holds its own corner's
# clock latency.
handoff_model = $(call handoff_run,VIEW=model MODE=$(1) CORNERS=$(call platform_corner,$*) \
  MODEL_NAME=$(TOP)_$(1)_$*,handoff_$(1)_$*)

$(HANDOFF_DIR)/$(TOP)_func_%.lib: $(HANDOFF_WORK)/$(TOP)_func_model.sdc $(HANDOFF_INPUTS) | $(MENDED_LIBERTY)
	$(call handoff_model,func)

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_WORK)/$(TOP)_shift_model.sdc $(HANDOFF_INPUTS) | $(MENDED_LIBERTY)
	$(call handoff_model,shift)

# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# MODEL CHECK
# Each timing model is timed under a plain top and compared, port by port,
# with the routed netlist and its extraction in the same mode and corner.
# The report fails when a mode or corner has no model or no check.
MODEL_CHECK := $(BUILD)/model_check
model_check_run = mkdir -p $(MODEL_CHECK) $(LOGS); \
  SIDE=$(1) MODE=$(2) CORNERS=$(call platform_corner,$*) NETLIST_FILE=$(HANDOFF_BUILD)/final.v \
  SPEF_FILE=$(HANDOFF_BUILD)/final.spef MODEL_FILE=$(HANDOFF_DIR)/$(TOP)_$(2)_$*.lib \
  ABSTRACT_FILE=$(HANDOFF_DIR)/$(TOP).lef MODEL_SDC=$(HANDOFF_WORK)/$(TOP)_$(2)_model.sdc \
  WORK_DIR=$(MODEL_CHECK) OUTPUT_FILE=$@ THREADS=$(PNR_THREADS) LIBERTY_DIR=$(LIBERTY_DIR) \
  $(PNR) $(PNR_FLAGS) scripts/model_check.tcl > $(LOGS)/model_check_$(2)_$*_$(1).log 2>&1 \
  || { tail -n 20 $(LOGS)/model_check_$(2)_$*_$(1).log; exit 1; }

FLAT_CHECK_INPUTS := $(HANDOFF_BUILD)/final.v $(HANDOFF_BUILD)/final.spef scripts/model_check.tcl
MODEL_CHECK_INPUTS := $(HANDOFF_DIR)/$(TOP).lef scripts/model_check.tcl

$(MODEL_CHECK)/func_%.flat.txt: $(FLAT_CHECK_INPUTS) $(HANDOFF_WORK)/$(TOP)_func_model.sdc | $(MENDED_LIBERTY)
	$(call model_check_run,flat,func)

$(MODEL_CHECK)/func_%.model.txt: $(MODEL_CHECK_INPUTS) $(HANDOFF_DIR)/$(TOP)_func_%.lib $(HANDOFF_WORK)/$(TOP)_func_model.sdc \
    | $(MENDED_LIBERTY)
	$(call model_check_run,model,func)

$(MODEL_CHECK)/shift_%.flat.txt: $(FLAT_CHECK_INPUTS) $(HANDOFF_WORK)/$(TOP)_shift_model.sdc | $(MENDED_LIBERTY)
	$(call model_check_run,flat,shift)

$(MODEL_CHECK)/shift_%.model.txt: $(MODEL_CHECK_INPUTS) $(HANDOFF_DIR)/$(TOP)_shift_%.lib $(HANDOFF_WORK)/$(TOP)_shift_model.sdc \
    | $(MENDED_LIBERTY)
	$(call model_check_run,model,shift)

MODEL_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))

.PHONY: handoff handoff-check lane-doc pin-table check-pin-table
handoff: $(HANDOFF_VIEWS) handoff-check

handoff-check: $(MODEL_CHECKS:%=$(MODEL_CHECK)/%.flat.txt) $(MODEL_CHECKS:%=$(MODEL_CHECK)/%.model.txt)
	@mkdir -p $(REPORTS)
	python3 scripts/model_check.py --report $(REPORTS)/model_check.rpt --handoff $(HANDOFF_DIR) \
	  $(foreach check,$(MODEL_CHECKS),$(subst _,:,$(check)):$(MODEL_CHECK)/$(check).flat.txt:$(MODEL_CHECK)/$(check).model.txt)

# LANE REPORT
# doc/lane_report.rst is generated from the lane figures at every corner and
# committed with its generator. The figures come from the lane report script
# itself, so they are timed where that check is timed.
LANE_FIGURES := $(BUILD)/lane_figures
LANE_DOC := doc/lane_report.rst

$(LANE_FIGURES)/%.txt: $(HANDOFF_BUILD)/final.def $(HANDOFF_BUILD)/final.spef scripts/lane_figures.tcl \
    scripts/lane_report.tcl scripts/layout_timing.tcl | $(MENDED_LIBERTY)
	@mkdir -p $(@D) $(LOGS)
	CORNERS=$(call platform_corner,$*) DEF_FILE=$(HANDOFF_BUILD)/final.def SPEF_FILE=$(HANDOFF_BUILD)/final.spef \
	  REPORT_FILE=$(@D)/$*.rpt FIGURES_FILE=$@ $(check_env) \
	  $(OPENROAD) -no_splash -exit scripts/lane_figures.tcl > $(LOGS)/lane_figures_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/lane_figures_$*.log; exit 1; }

lane-doc: $(HANDOFF_CORNERS:%=$(LANE_FIGURES)/%.txt) scripts/lane_doc.py
	@$(check_commit)
	python3 scripts/lane_doc.py --commit $(HANDOFF_COMMIT) --output $(LANE_DOC) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(LANE_FIGURES)/$(corner).txt:$(LANE_FIGURES)/$(corner).rpt)

# PIN TABLE
# The link-layer pin table in doc/integration.rst is written from the pin
# order and checked against the pins of the routed layout.
pin-table:
	@$(check_commit)
	python3 scripts/pin_table.py --pins flow/pin_order.csv --def $(HANDOFF_BUILD)/final.def --commit $(HANDOFF_COMMIT) --write

check-pin-table:
	@$(check_commit)
	python3 scripts/pin_table.py --pins flow/pin_order.csv --def $(HANDOFF_BUILD)/final.def --commit $(HANDOFF_COMMIT)

# CI
# The function checks run beside the layout flow, and every step runs even when
# another has failed, so one landing shows all that it broke. Make starts the
# function checks first, since they are the longest part.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# CI CORES
# Sign-off books each bench build at four cores until its last file is compiled,
# though that file (the bench's main process) keeps one core busy for about
# eleven minutes. Twelve lets the bench, coverage and mutant builds run together,
# where at four the mutant build waited for the other two.
CI_FUNCTION_CORES := 12
CI_EARLY_CORES := 6 # the three corners of both modes at once

# Each sign-off part prints its wall and user time.
ci_timed = TIMEFORMAT='$@: %0R s wall, %0U s user'; time

.PHONY: ci ci-function ci-early ci-floorplan ci-equivalence lane-reset-timing
ci:
	$(MAKE) --no-print-directory -k -j4 --output-sync=target ci-function ci-early ci-floorplan ci-equivalence lane-reset-timing

ci-function:
	$(ci_timed) signoff run $(CONFIG) -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) --out build/ci/function

ci-early: $(PLACED_DEF)
	$(ci_timed) signoff run $(CONFIG) -j $(CI_EARLY_CORES) --early $(PLACED_DEF) --out build/ci/early

ci-floorplan: check-floorplan

ci-equivalence: equivalence

lane-reset-timing:
	tb/run_lane_reset_timing.sh

clean:
	rm -rf $(BUILD) build/ci build/bench build/probe

FORCE:
