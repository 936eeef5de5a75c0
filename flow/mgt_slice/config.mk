# =============================================================================
# config.mk
# Slice synthesis settings for OpenROAD-flow-scripts
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = mgt_slice
export DESIGN_NICKNAME = mgt_slice
export WORK_HOME       = $(PROJECT_ROOT)/build/mgt_slice

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mgt_pkg.sv \
                       $(filter-out %/mgt_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/flow/constraints/mgt_slice.sdc

export SYNTH_HDL_FRONTEND = slang

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The SRAM has one typical view, so both corners read it.
export ASAP7_USE_VT    ?= LVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map and the generic ABC pass give slower logic on ASAP7.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
