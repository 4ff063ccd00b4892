PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = shr_tile
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/shr_pkg.sv \
                       $(PROJECT_ROOT)/rtl/shr_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/shr_tile*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/shr_tile_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/shr_tile_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period, so
# adders are left to yosys and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
