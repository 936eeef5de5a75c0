# =============================================================================
# Makefile
# Boulia-MGT build, test and sign-off targets
# =============================================================================

SHELL   := /bin/bash
THREADS ?= 8

SLICE_SYNTH_NETLIST = build/mgt_slice/results/asap7/mgt_slice/base/1_2_yosys.v
TOP_SYNTH_NETLIST   = build/mgt_top/results/asap7/mgt_top/base/1_2_yosys.v

.PHONY: all test ci-function-top ci-function-slice ci-early-slice ci-early-top
.PHONY: check-floorplan check-floorplan-top check-floorplan-selftest model signoff clean

all: slice-place top-place

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
test: ci-function-top ci-function-slice

ci-function-top:
	signoff run signoff/mgt_top.toml --only lock,design,bench,mutants --out build/signoff/function_top

ci-function-slice:
	signoff run signoff/mgt_slice.toml --only lock,design,bench,mutants --out build/signoff/function_slice

model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------
include flow/flow.mk

# -----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# -----------------------------------------------------------------------------
ci-early-slice: build/mgt_slice/4_place.odb
	signoff run signoff/mgt_slice.toml --early build/mgt_slice/4_place.odb

ci-early-top: $(TOP_SYNTH)
	signoff run signoff/mgt_top.toml --early $(TOP_SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
check-floorplan: build/mgt_slice/4_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py mgt_slice build/mgt_slice/4_place.odb \
	  flow/mgt_slice/config.mk flow/mgt_slice/floorplan.tcl

check-floorplan-top: build/mgt_top/4_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py mgt_top build/mgt_top/4_place.odb \
	  flow/mgt_top/config.mk flow/mgt_top/floorplan.tcl

check-floorplan-selftest:
	sh tests/cases/floorplan/run.sh

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------
include scripts/signoff.mk

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
clean:
	rm -rf build/mgt_slice build/mgt_top build/signoff build/checks build/model
