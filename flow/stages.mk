# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own. A stage
# depends on a stamp of its inputs' contents, so it reruns only when a script,
# the constraints, the pin table or the database before it really changed.
LIBERTY_DIR := $(BUILD)/liberty
STAGES := 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place 7_cts 8_route 8_eco 8_hold 8_hold2
PLACED_DEF := $(BUILD)/6_detail_place.def
PLACED_NETLIST := $(BUILD)/6_detail_place.v
PICTURE := $(BUILD)/6_detail_place.png
FINAL_ODB := $(BUILD)/final.odb
FINAL_DEF := $(BUILD)/final.def
FINAL_NETLIST := $(BUILD)/final.v
FINAL_SPEF := $(BUILD)/final.spef
FINAL_GDS := $(BUILD)/final.gds
FINAL_PICTURE := $(BUILD)/final.png
FINAL_FILES := $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
LAYOUT_SETTINGS := $(TOOL_VERSIONS) $(PNR_FLAGS)
LAYOUT_COMMON := flow/platform.tcl flow/mend_liberty.py $(PNR_COMMANDS) $(sort $(SDC_FILES) $(FUNC_SDC))
LAYOUT_TARGETS := $(STAGES:%=$(BUILD)/%.odb) $(PLACED_DEF) $(PLACED_NETLIST) $(FINAL_FILES)

$(LAYOUT_TARGETS): export RESULTS_DIR := $(BUILD)
$(LAYOUT_TARGETS): export REPORTS_DIR := $(REPORTS)
$(LAYOUT_TARGETS): export NETLIST := $(SYNTH_NETLIST)
$(LAYOUT_TARGETS): export SDC_FILE := $(FUNC_SDC)
$(LAYOUT_TARGETS): export THREADS := $(PNR_THREADS)
$(LAYOUT_TARGETS): export LIBERTY_DIR := $(LIBERTY_DIR)

# SEQUENTIAL LIBERTY
# Every layout stage times the clock gates with copies of the kit's
# sequential libraries that flow/mend_liberty.py writes.
MENDED_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF TT,\
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(LIBERTY_DIR)/%.lib: $(LIB_DIR)/%.lib flow/mend_liberty.py
	@mkdir -p $(@D)
	python3 flow/mend_liberty.py $< $@

# A stamp is taken of files that must exist first.
$(STAGES:%=$(STAMPS)/%.sha256) $(STAMPS)/9_finish.sha256: | $(MENDED_LIBERTY)
$(STAMPS)/2_floorplan.sha256: $(SYNTH_NETLIST)
$(STAMPS)/3_pdn.sha256: $(BUILD)/2_floorplan.odb
$(STAMPS)/4_scan.sha256: $(BUILD)/3_pdn.odb
$(STAMPS)/5_global_place.sha256: $(BUILD)/4_scan.odb
$(STAMPS)/6_detail_place.sha256: $(BUILD)/5_global_place.odb
$(STAMPS)/7_cts.sha256: $(BUILD)/6_detail_place.odb
$(STAMPS)/8_route.sha256: $(BUILD)/7_cts.odb
$(STAMPS)/8_eco.sha256: $(BUILD)/8_route.odb
$(STAMPS)/8_hold.sha256: $(BUILD)/8_eco.odb $(BUILD)/8_eco.spef
$(STAMPS)/8_extract.sha256: $(BUILD)/8_eco.def
$(STAMPS)/8_extract_hold.sha256: $(BUILD)/8_hold.def
$(STAMPS)/8_hold2.sha256: $(BUILD)/8_hold.odb $(BUILD)/8_hold.spef
$(STAMPS)/9_finish.sha256: $(BUILD)/8_hold2.odb
$(STAMPS)/picture.sha256: $(PLACED_DEF)
$(STAMPS)/final_gds.sha256: $(FINAL_DEF)
$(STAMPS)/final_picture.sha256: $(FINAL_DEF)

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

$(BUILD)/7_cts.odb: $(call content,7_cts,flow/7_cts.tcl $(LAYOUT_COMMON) $(BUILD)/6_detail_place.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,7_cts)

$(BUILD)/8_route.odb: $(call content,8_route,flow/8_route.tcl $(LAYOUT_COMMON) $(BUILD)/7_cts.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,8_route)

# ECO
# The last violations are mended on the routed database by a stage of its
# own, so that a change to it reruns only this stage and the finish.
$(BUILD)/8_eco.odb $(BUILD)/8_eco.def &: $(call content,8_eco,flow/8_eco.tcl $(LAYOUT_COMMON) $(BUILD)/8_route.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,8_eco)

# HOLD ON THE KIT'S EXTRACTION
# The kit's extractor, an open tool, reads the repaired layout, and the last
# hold misses are mended on its parasitics. The first round's routing moves
# some wires that it did not time, so its layout is read again and a second
# round mends what that moved.
extract_layout = @mkdir -p $(LOGS); \
  THREADS=$(PNR_THREADS) DEF_FILE=$(1) SPEF_FILE=$(2) \
  $(OPENROAD) -no_splash -exit flow/8_extract.tcl > $(LOGS)/$(3).log 2>&1 \
  || { tail -n 20 $(LOGS)/$(3).log; rm -f $(2); exit 1; }

$(BUILD)/8_eco.spef: $(call content,8_extract,flow/8_extract.tcl flow/platform.tcl $(BUILD)/8_eco.def,)
	$(call extract_layout,$(BUILD)/8_eco.def,$@,8_extract)

$(BUILD)/8_hold.odb $(BUILD)/8_hold.def &: $(call content,8_hold,flow/8_hold.tcl $(LAYOUT_COMMON) $(BUILD)/8_eco.odb $(BUILD)/8_eco.spef,$(LAYOUT_SETTINGS))
	$(call run_stage,8_hold)

$(BUILD)/8_hold.spef: $(call content,8_extract_hold,flow/8_extract.tcl flow/platform.tcl $(BUILD)/8_hold.def,)
	$(call extract_layout,$(BUILD)/8_hold.def,$@,8_extract_hold)

$(BUILD)/8_hold2.odb: $(call content,8_hold2,flow/8_hold2.tcl flow/8_hold.tcl $(LAYOUT_COMMON) $(BUILD)/8_hold.odb $(BUILD)/8_hold.spef,$(LAYOUT_SETTINGS))
	$(call run_stage,8_hold2)

$(FINAL_FILES) &: $(call content,9_finish,flow/9_finish.tcl $(LAYOUT_COMMON) $(BUILD)/8_hold2.odb,$(LAYOUT_SETTINGS))
	$(call run_stage,9_finish)

# GDS
# The DEF is merged with the kit's cell layouts. The SRAM views have no
# layout, so their cells stay empty.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEF_FILES := $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)
CELL_GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(call content,final_gds,flow/merge_gds.py $(FINAL_DEF),)
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF_FILES) --gds $(CELL_GDS_FILES) --allow-empty 'fake*' --out $@ \
	  > $(LOGS)/final_gds.log 2>&1 || { tail -n 20 $(LOGS)/final_gds.log; exit 1; }

# PICTURES
# The router's database is not readable by the open tools, so each picture is
# drawn from a DEF.
draw = DEF_FILE=$(1) IMAGE_FILE=$(2) THREADS=$(PNR_THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/$(notdir $(2)).log 2>&1 \
  || { tail -n 20 $(LOGS)/$(notdir $(2)).log; exit 1; }

$(PICTURE): $(call content,picture,flow/picture.tcl flow/platform.tcl $(PLACED_DEF),)
	$(call draw,$(PLACED_DEF),$@)

$(FINAL_PICTURE): $(call content,final_picture,flow/picture.tcl flow/platform.tcl $(FINAL_DEF),)
	$(call draw,$(FINAL_DEF),$@)

# The README's picture: each unit's named cells coloured and labelled, and the
# macros outlined, on the routed layout.
FLOORPLAN_PICTURE := $(BUILD)/floorplan.png
PICTURE_LEF_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)

$(FLOORPLAN_PICTURE): $(call content,floorplan_picture,scripts/layout_picture.py $(FINAL_DEF),)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py --def $(FINAL_DEF) --lef $(PICTURE_LEF_FILES) --out $@

.PHONY: layout pin-order check-floorplan cts route eco hold finish floorplan-picture
floorplan-picture: $(FLOORPLAN_PICTURE)
layout: $(PLACED_DEF) $(PICTURE)
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
hold: $(BUILD)/8_hold2.odb
finish: $(FINAL_FILES) $(FINAL_GDS) $(FINAL_PICTURE) $(FLOORPLAN_PICTURE)

pin-order:
	python3 flow/make_pin_order.py

check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py --build $(BUILD) --pins flow/pin_order.csv
