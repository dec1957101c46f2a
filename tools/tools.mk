# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck

SYNTH_THREADS := 8
PNR_THREADS := 8
EQ_THREADS := 4
EQ_WALL_S := 900

PNR_FLAGS := -exit -no_init -no_splash -threads $(PNR_THREADS)
# Procedures that stand for the layout tool's own commands, sourced by
# flow/platform.tcl in every layout stage.
PNR_COMMANDS := tools/pnr_commands.tcl
export PNR_COMMANDS
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1; $(EQ) --version 2>&1)

# SYNTHESIS
SYNTH_STAGES := $(BUILD)/synth_stages
SYNTH_SETTINGS := $(TOOL_VERSIONS) $(notdir $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(CELL_LEF_FILES)) $(DONT_USE_CELLS)
SYNTH_INPUTS := design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

# Both synthesis runs take the same inputs. The second keeps every module, only to count
# cells by module, and its netlist goes no further.
MODULE_COUNTS := $(BUILD)/modules
SYNTH_RUNS := $(SYNTH_NETLIST) synth-modules

$(SYNTH_RUNS): export DESIGN_TOP := $(TOP)
$(SYNTH_RUNS): export RTL_FILES := $(RTL_FILES)
$(SYNTH_RUNS): export SDC_FILE := $(FUNC_SDC)
$(SYNTH_RUNS): export SYNTH_LIB_FILES := $(SLOW_LIB_FILES)
$(SYNTH_RUNS): export MACRO_LIB_FILES := $(MACRO_LIB_FILES)
$(SYNTH_RUNS): export TECH_LEF := $(TECH_LEF)
$(SYNTH_RUNS): export SYNTH_LEF_FILES := $(CELL_LEF_FILES) $(MACRO_LEF_FILES)
$(SYNTH_RUNS): export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(SYNTH_RUNS): export SYNTH_THREADS := $(SYNTH_THREADS)

$(SYNTH_NETLIST): export SYNTH_KEEP_MODULES := 0
$(SYNTH_NETLIST): export SYNTH_NETLIST := $(SYNTH_NETLIST)
$(SYNTH_NETLIST): export SYNTH_STAGES := $(SYNTH_STAGES)
$(SYNTH_NETLIST): export SYNTH_REPORTS := $(REPORTS)
$(SYNTH_NETLIST): $(call content,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

.PHONY: synth-modules
synth-modules: export SYNTH_KEEP_MODULES := 1
synth-modules: export SYNTH_NETLIST := $(MODULE_COUNTS)/modules.v
synth-modules: export SYNTH_STAGES := $(MODULE_COUNTS)/stages
synth-modules: export SYNTH_REPORTS := $(MODULE_COUNTS)
synth-modules:
	@mkdir -p $(MODULE_COUNTS) $(LOGS)
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(LOGS)/1_synth_modules.log

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Where the RTL leaves a value undefined (the
# reference's findings name it), any value of the netlist must pass there.
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR := $(BUILD)/equivalence
REFERENCE := $(BUILD)/reference/$(TOP).v
REFERENCE_FINDINGS := $(BUILD)/reference/findings.txt
# Layout adds SLVT cells, which synthesis does not use, so the routed netlist
# needs their views too.
EQ_SLVT_LIB_FILES := $(foreach group,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
  OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
EQ_LIB_FILES := $(SLOW_LIB_FILES) $(EQ_SLVT_LIB_FILES) $(MACRO_LIB_FILES)
comma := ,
space := $() $()

$(REFERENCE): $(call content,reference,design.json $(RTL_FILES),$(TOOL_VERSIONS) $(VTS))
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIB_FILES)) --remove-port scan_out \
	  --findings $(REFERENCE_FINDINGS) -o $@ $(RTL_FILES) 2>&1 | tee $(LOGS)/reference.log

.PHONY: equivalence
equivalence: $(EQ_DIR)/passed

# The netlist is named by the layout stages, which are read after this file.
.SECONDEXPANSION:
$(EQ_DIR)/passed: $$(EQ_NETLIST) $(SYNTH_NETLIST) $(REFERENCE) tools/equivalence.yaml tools/remove_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(REFERENCE) $(REFERENCE).boxes $(EQ_DIR)/in/
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	python3 tools/remove_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	{ cat tools/equivalence.yaml; \
	  if grep -E '^(x|undriven|full_case|parallel_case) ' $(REFERENCE_FINDINGS) >&2; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(EQ_LIB_FILES))))]"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ) --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

