FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

DESIGN ?= shr_tile
include $(FLOW_DIR)/$(DESIGN)/config.mk
include $(FLOW_DIR)/$(DESIGN)/layout.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN)

OPENROAD = openroad -exit -no_init -threads 4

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
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
FLAVOUR = $(firstword $(ASAP7_USE_VT:%VT=%))
export TAP_CELL = TAPCELL_ASAP7_75t_$(FLAVOUR)
export TIE_PINS = TIELOx1_ASAP7_75t_$(FLAVOUR)/L TIEHIx1_ASAP7_75t_$(FLAVOUR)/H

# The platform assigns DONT_USE_CELLS in its own config, after the design's,
# so synthesis only sees an extended list when it comes from the command line.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*

ORFS_RESULTS = $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

.PHONY: synth floorplan place shift-report
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
shift-report: $(BUILD_DIR)/reports/shift.txt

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
	@$(SIGNATURE) $@ $(FLOW_DIR)/$(DESIGN)/layout.mk $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/report.tcl
$(BUILD_DIR)/sig/shift: FORCE
	@$(SIGNATURE) $@ $(SHIFT_SDC_FILE) $(FLOW_DIR)/scripts/shift_report.tcl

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
