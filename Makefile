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

# SIGN-OFF
# From a clean checkout this builds the level through synthesis, layout and GDS,
# runs the whole sign-off in both modes and records its figures in
# runs/signoff.csv, then runs the project's own checks on the routed layout.
# Every step runs even after another has failed, and the target fails if any did.
SIGNOFF_OUT := build/signoff/$(TOP)

signoff: $(SYNTH_NETLIST) $(FINAL_FILES) $(FINAL_GDS) $(FINAL_PICTURE)
	@mkdir -p $(LOGS); status=0; \
	signoff run $(CONFIG) -j 4 --record --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks 2>&1 | tee $(LOGS)/checks.log || status=1; \
	exit $$status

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

.PHONY: ci ci-function ci-early ci-floorplan ci-equivalence
ci:
	$(MAKE) --no-print-directory -k -j4 --output-sync=target ci-function ci-early ci-floorplan ci-equivalence

ci-function:
	$(ci_timed) signoff run $(CONFIG) -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) --out build/ci/function

ci-early: $(PLACED_DEF)
	$(ci_timed) signoff run $(CONFIG) -j $(CI_EARLY_CORES) --early $(PLACED_DEF) --out build/ci/early

ci-floorplan: check-floorplan

ci-equivalence: equivalence

clean:
	rm -rf $(BUILD) build/ci build/bench

FORCE:
