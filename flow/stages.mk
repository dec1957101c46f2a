# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own. A stage
# depends on a stamp of its inputs' contents, so it reruns only when a script,
# the constraints, the pin table or the database before it really changed.
STAGES := 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place
PLACED_DEF := $(BUILD)/6_detail_place.def
PLACED_NETLIST := $(BUILD)/6_detail_place.v
PICTURE := $(BUILD)/6_detail_place.png
LAYOUT_SETTINGS := $(TOOL_VERSIONS) $(PNR_FLAGS)
LAYOUT_COMMON := flow/platform.tcl $(sort $(SDC_FILES) $(FUNC_SDC))

$(STAGES:%=$(BUILD)/%.odb) $(PLACED_DEF) $(PLACED_NETLIST): export RESULTS_DIR := $(BUILD)
$(STAGES:%=$(BUILD)/%.odb) $(PLACED_DEF) $(PLACED_NETLIST): export REPORTS_DIR := $(REPORTS)
$(STAGES:%=$(BUILD)/%.odb) $(PLACED_DEF) $(PLACED_NETLIST): export NETLIST := $(SYNTH_NETLIST)
$(STAGES:%=$(BUILD)/%.odb) $(PLACED_DEF) $(PLACED_NETLIST): export SDC_FILE := $(FUNC_SDC)
$(STAGES:%=$(BUILD)/%.odb) $(PLACED_DEF) $(PLACED_NETLIST): export THREADS := $(PNR_THREADS)

# A stamp is taken of files that must exist first.
$(STAMPS)/2_floorplan.sha256: $(SYNTH_NETLIST)
$(STAMPS)/3_pdn.sha256: $(BUILD)/2_floorplan.odb
$(STAMPS)/4_scan.sha256: $(BUILD)/3_pdn.odb
$(STAMPS)/5_global_place.sha256: $(BUILD)/4_scan.odb
$(STAMPS)/6_detail_place.sha256: $(BUILD)/5_global_place.odb
$(STAMPS)/picture.sha256: $(PLACED_DEF)

run_stage = mkdir -p $(LOGS) $(REPORTS); \
  $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
  || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }

$(BUILD)/2_floorplan.odb: $(call content,2_floorplan,flow/2_floorplan.tcl flow/pin_order.csv $(LAYOUT_COMMON) $(SYNTH_NETLIST),$(LAYOUT_SETTINGS))
	$(call run_stage,2_floorplan)

$(BUILD)/3_pdn.odb: $(call content,3_pdn,flow/3_pdn.tcl $(LAYOUT_COMMON) $(BUILD)/2_floorplan.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,3_pdn)

$(BUILD)/4_scan.odb: $(call content,4_scan,flow/4_scan.tcl $(LAYOUT_COMMON) $(BUILD)/3_pdn.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,4_scan)

$(BUILD)/5_global_place.odb: $(call content,5_global_place,flow/5_global_place.tcl $(LAYOUT_COMMON) $(BUILD)/4_scan.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,5_global_place)

$(BUILD)/6_detail_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(call content,6_detail_place,flow/6_detail_place.tcl $(LAYOUT_COMMON) $(BUILD)/5_global_place.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,6_detail_place)

# PICTURE
# The router's database is not readable by the open tools, so the picture is
# drawn from the DEF.
$(PICTURE): $(call content,picture,flow/picture.tcl flow/platform.tcl $(PLACED_DEF),)
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture.log; exit 1; }

.PHONY: layout pin-order check-floorplan
layout: $(PLACED_DEF) $(PICTURE)

pin-order:
	python3 flow/make_pin_order.py

check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py --build $(BUILD) --pins flow/pin_order.csv
