# PROJECT CHECKS
# Targets that sign-off does not judge. Each writes a report under $(REPORTS) and fails on a
# miss or when it cannot run. They read the layout that the flow has left, the routed one
# once it exists, and never start the flow themselves.
OPENROAD ?= openroad
CHECK_THREADS := 4
CHECK_CORNERS := slow fast typical
FINAL_DEF ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v
FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def

# The kit has one set of extraction rules, so one SPEF serves every corner. A name with
# CORNER in it would be read once for each corner.
CHECK_SPEF ?= $(FINAL_SPEF)

layout_def = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
layout_netlist = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
check_env = THREADS=$(CHECK_THREADS) LIBERTY_DIR=$(LIBERTY_DIR) OPENROAD=$(OPENROAD)

.PHONY: checks lane-report clock-report slvt-share outline scan-shift four-state

# Every check runs, even after another has missed, and one at a time, since the timing
# reports take four threads each.
checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j1 lane-report clock-report slvt-share outline scan-shift four-state

# LANE AND CLOCK TIMING
# The forwarded clocks pass clock gates that are always enabled, so they are timed with the
# mended sequential libraries of the layout flow.
lane-report: | $$(MENDED_LIBERTY)
	$(check_env) scripts/corners.sh lane_report scripts/lane_report.tcl $(REPORTS)/lane_report.rpt \
	  $(LOGS) $(FINAL_DEF) $(PLACED_DEF) "$(CHECK_SPEF)" $(CHECK_CORNERS)

clock-report: | $$(MENDED_LIBERTY)
	$(check_env) scripts/corners.sh clock_report scripts/clock_report.tcl $(REPORTS)/clock_report.rpt \
	  $(LOGS) $(FINAL_DEF) $(PLACED_DEF) "$(CHECK_SPEF)" $(CHECK_CORNERS)

# LAYOUT FIGURES
slvt-share:
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/slvt_share.rpt
	$(check_env) DEF_FILE=$(layout_def) REPORT_FILE=$(REPORTS)/slvt_share.rpt \
	  $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl > $(LOGS)/slvt_share.log 2>&1 \
	  || { tail -n 20 $(LOGS)/slvt_share.log; exit 1; }
	@cat $(REPORTS)/slvt_share.rpt

outline:
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/outline.rpt
	$(check_env) DEF_FILE=$(layout_def) FLOORPLAN_DEF=$(FLOORPLAN_DEF) REPORT_FILE=$(REPORTS)/outline.rpt \
	  $(OPENROAD) -no_splash -exit scripts/outline.tcl > $(LOGS)/outline.log 2>&1 \
	  || { tail -n 20 $(LOGS)/outline.log; exit 1; }
	@cat $(REPORTS)/outline.rpt

# SIMULATIONS
# The kit has functional models of its RVT cells only. The LVT and SLVT cells do the same
# logic, so each model file is copied under the flavour's suffix.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(BUILD)/cell_models

$(CELL_MODELS)/models.f: $(KIT_CELL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $^; do \
	  for flavour in R L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavour.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $$copy; \
	    realpath $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

scan-shift: $(CELL_MODELS)/models.f
	$(check_env) SIM=$(SIM) scripts/scan_shift.sh $(layout_netlist) $(REPORTS)/scan_shift.rpt $(BUILD)/scan_shift \
	  $(LOGS) $(CELL_MODELS)/models.f

four-state:
	SIM=$(SIM) scripts/four_state.sh $(REPORTS)/four_state.rpt $(LOGS)

# CELL KINDS AND HOLD BUFFERS
# Run by the router, since it reads the stage database, which the open tools cannot. Any
# routed or post-tree database can be named, for example build/lilac_frm/7_cts.odb.
CELL_KINDS_DATABASE ?= $(FINAL_ODB)

.PHONY: cell-kinds
cell-kinds: | $$(MENDED_LIBERTY)
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/cell_kinds.rpt $(REPORTS)/hold_paths.rpt
	$(check_env) DATABASE=$(CELL_KINDS_DATABASE) SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(REPORTS)/cell_kinds.rpt \
	  PATHS_FILE=$(REPORTS)/hold_paths.rpt \
	  $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/cell_kinds.tcl > $(LOGS)/cell_kinds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/cell_kinds.log; exit 1; }
	@cat $(REPORTS)/cell_kinds.rpt

# WORKLOAD POWER BY GROUP
# Reads the power table and activity of a sign-off run, which this target never starts.
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

# The layout holds SLVT fill cells, so every flavour's LEF is read.
POWER_LEF_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)

.PHONY: power-groups
power-groups:
	@mkdir -p $(REPORTS)
	python3 scripts/power_groups.py --netlist $(FINAL_NETLIST) --lef $(POWER_LEF_FILES) \
	  --power $(POWER_TABLE) --activity $(ACTIVITY) --limits signoff/$(TOP).limits.toml \
	  --macro-liberty $(MACROS:%=$(LIB_DIR)/%.lib) > $(REPORTS)/power_groups.rpt
	@cat $(REPORTS)/power_groups.rpt
