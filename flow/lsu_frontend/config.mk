# lsu_frontend synthesis

export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = lsu_frontend
export DESIGN_NICKNAME = lsu_frontend

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lsu_frontend*.v)) \
                       $(PROJECT_ROOT)/rtl/lsu_clock_gate.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/lsu_frontend.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock full-adder map and Yosys's own ABC pass both cost delay at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
