PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = shr_top
export PLATFORM = asap7

# hardened tile and memories
export TILE_BUILD_DIR = $(PROJECT_ROOT)/build/shr_tile
# The tile's views come in three sets: from its placement for synthesis,
# floorplan and placement, from its clock tree stage for the top's tree, and
# from its routed database for routing and sign-off.
export PLACE_VIEW_DIR = $(TILE_BUILD_DIR)/abstract_place
export ABSTRACT_DIR = $(TILE_BUILD_DIR)/abstract
export TILE_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/shr_tile_func.sdc
MEMORIES = fakeram7_64x256 fakeregfile_128x64
export MACRO_LEFS = $(PLACE_VIEW_DIR)/shr_tile.lef $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# synthesis
# The tile is read as a Liberty cell from its abstract, so its RTL stays out.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/shr_pkg.sv \
                       $(filter-out $(PROJECT_ROOT)/rtl/shr_pkg.sv $(PROJECT_ROOT)/rtl/shr_tile%.sv, \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/shr_*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/shr_top_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/shr_top_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(PLACE_VIEW_DIR)/shr_tile_slow.lib $(MEMORY_LIBS)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
