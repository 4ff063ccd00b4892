FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

DESIGN ?= shr_tile
include $(FLOW_DIR)/$(DESIGN)/config.mk
include $(FLOW_DIR)/$(DESIGN)/layout.mk
include $(FLOW_DIR)/$(DESIGN)/backend.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN)

# thread counts are fixed, since other runs share the machine
OPENROAD = openroad -exit -no_init -threads 4
OPENROAD_ROUTE = openroad -exit -no_init -threads 6

# libraries and views
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call asap7_libs,SS)
export FAST_LIB_FILES = $(call asap7_libs,FF)
export TYPICAL_LIB_FILES = $(call asap7_libs,TT)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
FLAVOUR = $(firstword $(ASAP7_USE_VT:%VT=%))
export TAP_CELL = TAPCELL_ASAP7_75t_$(FLAVOUR)
export TIE_PINS = TIELOx1_ASAP7_75t_$(FLAVOUR)/L TIEHIx1_ASAP7_75t_$(FLAVOUR)/H
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# The filler placer matches each gap to its neighbours' implant, so every
# flavour needs its own fill.
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT:%VT=%),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
GDS_FILES = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
export ABSTRACT_DIR = $(BUILD_DIR)/abstract

# The platform assigns DONT_USE_CELLS in its own config, after the design's,
# so synthesis only sees an extended list when it comes from the command line.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*

ORFS_RESULTS = $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

.PHONY: synth floorplan place shift-report cts route final views
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
shift-report: $(BUILD_DIR)/reports/shift.txt
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.gds
views: $(ABSTRACT_DIR)/$(DESIGN_NAME).lef $(foreach corner,slow fast typical,$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib)

# ORFS does not see a change of the design's config, so every run starts clean.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(DESIGN)/config.mk \
  WORK_HOME=$(BUILD_DIR)/orfs DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# stages start again when the content of their checked-in inputs changes,
# not their dates, since every checkout is laid anew
SIGNATURE = $(PROJECT_ROOT)/scripts/signature.sh
.PHONY: FORCE
$(BUILD_DIR)/sig/synth: FORCE
	@$(SIGNATURE) $@ $(VERILOG_FILES) $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/config.mk
$(BUILD_DIR)/sig/floorplan: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/layout.mk $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/scan_swap.tcl
$(BUILD_DIR)/sig/place: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/$(DESIGN)/layout.mk $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(FLOW_DIR)/scripts/scan_enable.tcl $(FLOW_DIR)/scripts/report.tcl
$(BUILD_DIR)/sig/shift: FORCE
	@$(SIGNATURE) $@ $(SHIFT_SDC_FILE) $(FLOW_DIR)/scripts/shift_report.tcl
$(BUILD_DIR)/sig/cts: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/cts.tcl \
	  $(FLOW_DIR)/scripts/scan_enable.tcl $(FLOW_DIR)/scripts/report.tcl $(FLOW_DIR)/scripts/clock_report.tcl
$(BUILD_DIR)/sig/route: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/$(DESIGN)/backend.mk $(FLOW_DIR)/scripts/route.tcl \
	  $(FLOW_DIR)/scripts/report.tcl $(FLOW_DIR)/scripts/clock_report.tcl
$(BUILD_DIR)/sig/final: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/scripts/final.tcl
$(BUILD_DIR)/sig/gds: FORCE
	@$(SIGNATURE) $@ $(FLOW_DIR)/scripts/gds_vias.py
$(BUILD_DIR)/sig/views: FORCE
	@$(SIGNATURE) $@ $(SDC_FILE) $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/scripts/clock_report.tcl \
	  $(FLOW_DIR)/scripts/lef_outline.tcl

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/sig/synth
	mkdir -p $(BUILD_DIR)/logs
	$(ORFS) clean_synth > $(BUILD_DIR)/logs/1_synth.log 2>&1
	$(ORFS) synth >> $(BUILD_DIR)/logs/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/sig/floorplan
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/sig/place
	$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl > $(BUILD_DIR)/logs/3_place.log 2>&1

$(BUILD_DIR)/reports/shift.txt: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/sig/shift
	$(OPENROAD) $(FLOW_DIR)/scripts/shift_report.tcl > $(BUILD_DIR)/logs/3_shift_report.log 2>&1

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/sig/cts
	$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl > $(BUILD_DIR)/logs/4_cts.log 2>&1

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/sig/route
	$(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/route.tcl > $(BUILD_DIR)/logs/5_route.log 2>&1

export FINAL_SOURCE = 5_route.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/sig/final
	$(OPENROAD) $(FLOW_DIR)/scripts/final.tcl > $(BUILD_DIR)/logs/6_final.log 2>&1

# GDS
# KLayout finds the LEFs in the .lyt relative to the DEF's folder, and drops
# the signal vias with only a warning when that is wrong, so the .lyt is
# written for the build folder and the stream is checked for them.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/sig/gds
	mkdir -p $(BUILD_DIR)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/objects/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(BUILD_DIR)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_final.tmp.gds \
	  -rd tech_file=$(BUILD_DIR)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_vias.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.tmp.gds \
	  > $(BUILD_DIR)/reports/6_gds_vias.txt
	mv $(BUILD_DIR)/6_final.tmp.gds $@

# tile abstract
# One session a corner, since with several loaded the fast view takes the
# slow clock-to-output. The slow session also writes the LEF.
$(ABSTRACT_DIR)/$(DESIGN_NAME).lef $(ABSTRACT_DIR)/$(DESIGN_NAME)_slow.lib &: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/sig/views
	mkdir -p $(ABSTRACT_DIR)
	VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl > $(BUILD_DIR)/logs/7_views_slow.log 2>&1

$(ABSTRACT_DIR)/$(DESIGN_NAME)_fast.lib $(ABSTRACT_DIR)/$(DESIGN_NAME)_typical.lib: $(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: \
    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/sig/views
	mkdir -p $(ABSTRACT_DIR)
	VIEW_CORNER=$* $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl > $(BUILD_DIR)/logs/7_views_$*.log 2>&1
