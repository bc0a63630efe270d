# tarland_lsu synthesis

export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tarland_lsu
export DESIGN_NICKNAME = tarland_lsu

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/tarland_lsu.func.sdc

# Yosys's own reader keeps the black boxes free of the parameter lists that
# slang writes on them, which OpenSTA cannot read.
export SYNTH_HDL_FRONTEND =

# Partitions come in as placed blocks
export SYNTH_BLACKBOXES = lsu_frontend lsu_slice

# Read the SRAM view only so that the hierarchy check finds every module.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock full-adder map and Yosys's own ABC pass both cost delay at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
