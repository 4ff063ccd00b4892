FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

DESIGN = shr_top
include $(FLOW_DIR)/$(DESIGN)/config.mk
include $(FLOW_DIR)/$(DESIGN)/layout.mk
include $(FLOW_DIR)/$(DESIGN)/backend.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN)

OPENROAD = openroad -exit -no_init -threads 4
OPENROAD_WIDE = openroad -exit -no_init -threads 8
# detailed routing takes the machine
OPENROAD_ROUTE = openroad -exit -no_init -threads 14
# pictures need the GUI, here offscreen
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui

# libraries and views
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS_slow = $(call asap7_libs,SS)
CELL_LIBS_fast = $(call asap7_libs,FF)
CELL_LIBS_typical = $(call asap7_libs,TT)

# The memories have one typical view, read at both corners.
export SLOW_LIB_FILES = $(CELL_LIBS_slow) $(PLACE_VIEW_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS_fast) $(PLACE_VIEW_DIR)/shr_tile_fast.lib $(MEMORY_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
FLAVOUR = $(firstword $(ASAP7_USE_VT:%VT=%))
export TAP_CELL = TAPCELL_ASAP7_75t_$(FLAVOUR)
export TIE_PINS = TIELOx1_ASAP7_75t_$(FLAVOUR)/L TIEHIx1_ASAP7_75t_$(FLAVOUR)/H

# The platform assigns DONT_USE_CELLS after the design's config, so the
# extended list goes on the command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*

# ORFS does not see a change of the design's config, so every run starts clean.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(DESIGN)/config.mk \
  WORK_HOME=$(BUILD_DIR)/orfs DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
PLACE_VIEWS = $(PLACE_VIEW_DIR)/shr_tile.lef $(PLACE_VIEW_DIR)/shr_tile_slow.lib $(PLACE_VIEW_DIR)/shr_tile_fast.lib
TILE_VIEWS = $(ABSTRACT_DIR)/shr_tile.lef $(ABSTRACT_DIR)/shr_tile_slow.lib $(ABSTRACT_DIR)/shr_tile_fast.lib

TIMING_ECO_DIR = $(BUILD_DIR)/timing_eco

.PHONY: abstract views synth floorplan place congestion shift-report check cts route eco timing-eco final picture
abstract: $(PLACE_VIEWS) $(PLACE_VIEW_DIR)/shr_tile_typical.lib
views: $(TILE_VIEWS) $(ABSTRACT_DIR)/shr_tile_typical.lib
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
congestion: $(BUILD_DIR)/3_congestion.png
shift-report: $(BUILD_DIR)/reports/shift.txt
check: $(BUILD_DIR)/reports/check_floorplan.txt
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
timing-eco: $(TIMING_ECO_DIR)/5_eco.odb
final: $(BUILD_DIR)/6_final.gds
picture: $(BUILD_DIR)/6_final.png

# stages start again when the content of their checked-in inputs changes,
# not their dates, since every checkout is laid anew
SIGNATURE = $(PROJECT_ROOT)/scripts/signature.sh
.PHONY: FORCE
$(BUILD_DIR)/sig/abstract: FORCE
	@$(SIGNATURE) $@ $(TILE_SDC_FILE) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/lef_outline.tcl
$(BUILD_DIR)/sig/synth: FORCE
	@$(SIGNATURE) $@ $(VERILOG_FILES) $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/config.mk
$(BUILD_DIR)/sig/floorplan: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/layout.mk $(FLOW_DIR)/scripts/top_floorplan.tcl \
	  $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/top_tracks.tcl
$(BUILD_DIR)/sig/place: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/$(DESIGN)/layout.mk $(FLOW_DIR)/scripts/top_place.tcl $(FLOW_DIR)/scripts/report.tcl
$(BUILD_DIR)/sig/congestion: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/top_congestion.tcl
$(BUILD_DIR)/sig/shift: FORCE
	@$(SIGNATURE) $@ $(SHIFT_SDC_FILE) $(FLOW_DIR)/scripts/shift_report.tcl
$(BUILD_DIR)/sig/check: FORCE
	@$(SIGNATURE) $@ $(PROJECT_ROOT)/scripts/check_floorplan.py
$(BUILD_DIR)/sig/cts: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/top_cts.tcl \
	  $(FLOW_DIR)/scripts/report.tcl $(FLOW_DIR)/scripts/clock_report.tcl \
	  $(FLOW_DIR)/scripts/gate_scan_enable.tcl $(FLOW_DIR)/scripts/top_repair.tcl \
	  $(FLOW_DIR)/scripts/clock_straps.tcl $(FLOW_DIR)/scripts/clock_skew_pads.tcl
$(BUILD_DIR)/sig/route: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/top_route.tcl \
	  $(FLOW_DIR)/scripts/top_open.tcl $(FLOW_DIR)/scripts/top_detail_route.tcl
$(BUILD_DIR)/sig/eco: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/top_eco.tcl \
	  $(FLOW_DIR)/scripts/top_clock_trim.tcl $(FLOW_DIR)/scripts/top_eco_route.tcl \
	  $(FLOW_DIR)/$(DESIGN)/eco_access_pins.txt $(FLOW_DIR)/scripts/top_open.tcl $(FLOW_DIR)/scripts/gate_scan_enable.tcl $(FLOW_DIR)/scripts/top_repair.tcl
$(BUILD_DIR)/sig/timing_eco: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/top_timing_eco.tcl \
	  $(FLOW_DIR)/scripts/top_eco_route.tcl $(FLOW_DIR)/$(DESIGN)/eco_access_pins.txt \
	  $(FLOW_DIR)/$(DESIGN)/timing_eco_access_pins.txt \
	  $(FLOW_DIR)/scripts/top_open.tcl $(FLOW_DIR)/scripts/report.tcl $(FLOW_DIR)/scripts/clock_report.tcl
$(BUILD_DIR)/sig/final: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/scripts/final.tcl
$(BUILD_DIR)/sig/gds: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/scripts/gds_vias.py

# placed tile's views
# Written from a copy of the tile's placed database, one session a corner,
# since a session with both gives the fast view the slow clock-to-output. The
# slow session also writes the LEF.
export ABSTRACT_SOURCE = $(PLACE_VIEW_DIR)/shr_tile_3_place.odb

$(ABSTRACT_SOURCE): $(TILE_BUILD_DIR)/3_place.odb
	mkdir -p $(PLACE_VIEW_DIR)
	cp $< $@

$(PLACE_VIEW_DIR)/shr_tile.lef $(PLACE_VIEW_DIR)/shr_tile_slow.lib &: $(ABSTRACT_SOURCE) $(BUILD_DIR)/sig/abstract
	mkdir -p $(BUILD_DIR)/logs
	ABSTRACT_DIR=$(PLACE_VIEW_DIR) ABSTRACT_CORNER=slow ABSTRACT_LIB_FILES="$(CELL_LIBS_slow)" \
	  $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl > $(BUILD_DIR)/logs/0_abstract_slow.log 2>&1

$(PLACE_VIEW_DIR)/shr_tile_fast.lib $(PLACE_VIEW_DIR)/shr_tile_typical.lib: $(PLACE_VIEW_DIR)/shr_tile_%.lib: \
    $(ABSTRACT_SOURCE) $(BUILD_DIR)/sig/abstract
	mkdir -p $(BUILD_DIR)/logs
	ABSTRACT_DIR=$(PLACE_VIEW_DIR) ABSTRACT_CORNER=$* ABSTRACT_LIB_FILES="$(CELL_LIBS_$*)" \
	  $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl > $(BUILD_DIR)/logs/0_abstract_$*.log 2>&1

# routed tile's views
# The tile's own flow writes the views from its routed database, one session
# a corner. It is entered every time and rewrites them only when the tile
# changes. Its environment starts empty, since this file exports the top's
# settings (ABC_AREA, ADDITIONAL_LIBS) under the names that the tile reads.
$(TILE_VIEWS) $(ABSTRACT_DIR)/shr_tile_typical.lib &: FORCE
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$$PYTHON_EXE" \
	  $(MAKE) -f $(FLOW_DIR)/common.mk DESIGN=shr_tile BUILD_DIR=$(TILE_BUILD_DIR) views

# synthesis
# Only the tile's ports matter here, so a new abstract does not start it again.
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/sig/synth | $(PLACE_VIEW_DIR)/shr_tile.lef $(PLACE_VIEW_DIR)/shr_tile_slow.lib
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(ORFS) clean_synth > $(BUILD_DIR)/logs/1_synth.log 2>&1
	$(ORFS) synth >> $(BUILD_DIR)/logs/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# floorplan, scan flops and power grid
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/sig/floorplan $(PLACE_VIEWS)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) $(FLOW_DIR)/scripts/top_floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1

# placement, scan chains and repair
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/sig/place
	$(OPENROAD) $(FLOW_DIR)/scripts/top_place.tcl > $(BUILD_DIR)/logs/3_place.log 2>&1

# one global route for the overflow and pictures of the placement
$(BUILD_DIR)/3_congestion.png: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/sig/congestion
	$(OPENROAD_GUI) $(FLOW_DIR)/scripts/top_congestion.tcl > $(BUILD_DIR)/logs/3_congestion.log 2>&1

$(BUILD_DIR)/reports/shift.txt: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/sig/shift
	$(OPENROAD) $(FLOW_DIR)/scripts/shift_report.tcl > $(BUILD_DIR)/logs/3_shift_report.log 2>&1

$(BUILD_DIR)/reports/check_floorplan.txt: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/sig/check
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py $(DESIGN) $< > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# clock tree, hold repair
# The tree is built against the routed tile's views. Built against the
# tile's views from its own clock tree stage, a top is balanced to a clock
# latency that the routed tile does not have (7 ps at SS on tile-h).
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(TILE_VIEWS) $(BUILD_DIR)/sig/cts
	SLOW_LIB_FILES="$(CELL_LIBS_slow) $(ABSTRACT_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)" \
	FAST_LIB_FILES="$(CELL_LIBS_fast) $(ABSTRACT_DIR)/shr_tile_fast.lib $(MEMORY_LIBS)" \
	  $(OPENROAD_WIDE) $(FLOW_DIR)/scripts/top_cts.tcl > $(BUILD_DIR)/logs/4_cts.log 2>&1

# global route, repair, antennas, detailed route
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(TILE_VIEWS) $(BUILD_DIR)/sig/route
	SLOW_LIB_FILES="$(CELL_LIBS_slow) $(ABSTRACT_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)" \
	FAST_LIB_FILES="$(CELL_LIBS_fast) $(ABSTRACT_DIR)/shr_tile_fast.lib $(MEMORY_LIBS)" \
	  $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/top_route.tcl > $(BUILD_DIR)/logs/5_route.log 2>&1

# detailed routing again from the database saved after global route, for a
# pass whose detailed route stopped
.PHONY: detail-route-again
detail-route-again: $(TILE_VIEWS)
	SLOW_LIB_FILES="$(CELL_LIBS_slow) $(ABSTRACT_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)" \
	FAST_LIB_FILES="$(CELL_LIBS_fast) $(ABSTRACT_DIR)/shr_tile_fast.lib $(MEMORY_LIBS)" \
	  $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/top_droute.tcl > $(BUILD_DIR)/logs/5_droute.log 2>&1

# repair on the routed database
# A session with the slow corner alone first takes the tree stage's excess
# delay buffers out of the clock branches. Timing and slews are then
# repaired against the route stage's parasitics, and only the nets of new,
# resized and trimmed cells are routed again. The timing ECO below starts
# from its database. Its detailed route reroutes the whole die in its
# first rounds (about 40 minutes a round with eight threads on top-l), so it
# takes the router's thread count.
$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_route.odb $(TILE_VIEWS) $(BUILD_DIR)/sig/eco
	SLOW_LIB_FILES="$(CELL_LIBS_slow) $(ABSTRACT_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)" \
	  $(OPENROAD) $(FLOW_DIR)/scripts/top_clock_trim.tcl > $(BUILD_DIR)/logs/5_clock_trim.log 2>&1
	rm -f $(BUILD_DIR)/eco_access_pins_found.txt
	status=0; \
	ROUTE_LOG=$(BUILD_DIR)/logs/5_eco.log $(ECO_LIBS) \
	  $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/top_eco.tcl > $(BUILD_DIR)/logs/5_eco.log 2>&1 || status=$$?; \
	for try in 1 2 3; do \
	  test $$status -eq 3 || break; \
	  status=0; \
	  $(call eco_route_again,$$try,$(BUILD_DIR)) || status=$$?; \
	done; \
	exit $$status

# the ECO's detailed route again from its database saved after global route,
# for a pass whose detailed route stopped; the stage above runs it after each
# stop on a pin without access point (exit code 3), up to three times
ECO_LIBS = SLOW_LIB_FILES="$(CELL_LIBS_slow) $(ABSTRACT_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)" \
           FAST_LIB_FILES="$(CELL_LIBS_fast) $(ABSTRACT_DIR)/shr_tile_fast.lib $(MEMORY_LIBS)"
eco_route_again = BUILD_DIR=$(2) ROUTE_LOG=$(2)/logs/5_eco_droute_$(1).log $(ECO_LIBS) \
  $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/top_eco_droute.tcl > $(2)/logs/5_eco_droute_$(1).log 2>&1
.PHONY: eco-route-again
eco-route-again: $(TILE_VIEWS)
	$(call eco_route_again,again,$(BUILD_DIR))

# second round on the extracted top
# The ECO's repair reads the nets that it changes by their global route, and
# its detailed route moves wires elsewhere too, so the extraction after it
# finds paths that the repair took as met. This round repairs against that
# extraction in a folder of its own, where the ECO's route scripts write its
# database, parasitics and reports under the ECO's names. The final stage
# starts from its database.
$(TIMING_ECO_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco.odb $(TILE_VIEWS) $(BUILD_DIR)/sig/timing_eco
	mkdir -p $(TIMING_ECO_DIR)/logs $(TIMING_ECO_DIR)/reports
	rm -f $(TIMING_ECO_DIR)/eco_access_pins_found.txt
	status=0; \
	BUILD_DIR=$(TIMING_ECO_DIR) ROUTE_LOG=$(TIMING_ECO_DIR)/logs/5_eco.log $(ECO_LIBS) \
	  $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/top_timing_eco.tcl > $(TIMING_ECO_DIR)/logs/5_eco.log 2>&1 || status=$$?; \
	for try in 1 2 3; do \
	  test $$status -eq 3 || break; \
	  status=0; \
	  $(call eco_route_again,$$try,$(TIMING_ECO_DIR)) || status=$$?; \
	done; \
	exit $$status

# fill, netlist and parasitics
# The filler placer matches each gap to its neighbours' implant, so every
# flavour needs its own fill.
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT:%VT=%),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
export FINAL_SOURCE = timing_eco/5_eco.odb
$(BUILD_DIR)/6_final.odb: $(TIMING_ECO_DIR)/5_eco.odb $(BUILD_DIR)/sig/final
	$(OPENROAD) $(FLOW_DIR)/scripts/final.tcl > $(BUILD_DIR)/logs/6_final.log 2>&1

# GDS
# The memories have no layout of their own, so their cells stay empty.
GDS_FILES = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds) \
            $(TILE_BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(TILE_BUILD_DIR)/6_final.gds $(BUILD_DIR)/sig/gds
	mkdir -p $(BUILD_DIR)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/objects/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(BUILD_DIR)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_vias.py $(BUILD_DIR)/6_final.def $(@:.gds=.tmp.gds) \
	  > $(BUILD_DIR)/reports/6_gds_vias.txt
	mv $(@:.gds=.tmp.gds) $@

# picture of the routed top, for the records
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/scripts/layout_image.tcl
	$(OPENROAD_GUI) $(FLOW_DIR)/scripts/layout_image.tcl > $(BUILD_DIR)/logs/6_picture.log 2>&1
