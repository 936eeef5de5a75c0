# =============================================================================
# config.mk
# Top synthesis settings for OpenROAD-flow-scripts
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = mgt_top
export DESIGN_NICKNAME = mgt_top
export WORK_HOME       = $(PROJECT_ROOT)/build/mgt_top

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mgt_pkg.sv \
                       $(filter-out %/mgt_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/flow/constraints/mgt_top.sdc

export SYNTH_HDL_FRONTEND = slang

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Yosys reads LIB_FILES alone, the cells of the WC corner and the SRAM. The
# SRAM view is read only so that the slice's files in the list elaborate.
export ASAP7_USE_VT    ?= LVT
export CORNER           = WC
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The slices are a hardened macro, a black box to synthesis. Their views,
# written from the routed slice, are read only when the netlist is linked
# into 1_synth.odb, which brings the slice's LEF to every later stage. The
# slice view stays out of LIB_FILES, because slang gives the black box the
# slice's local parameters, which a Liberty cell lacks.
SLICE_VIEWS = $(PROJECT_ROOT)/build/mgt_slice

export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/mgt_slice.lef
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mgt_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mgt_slice_fast.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map and the generic ABC pass give slower logic on ASAP7.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SYNTH_BLACKBOXES       = mgt_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/mgt_top/canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
