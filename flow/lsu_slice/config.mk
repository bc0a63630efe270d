# lsu_slice synthesis

export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = lsu_slice
export DESIGN_NICKNAME = lsu_slice

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lsu_slice*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lsu_secded_*.v)) \
                       $(PROJECT_ROOT)/rtl/lsu_sram_64x256.v \
                       $(PROJECT_ROOT)/rtl/lsu_clock_gate.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/lsu_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Pending-store SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock full-adder map and Yosys's own ABC pass both cost delay at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
