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
	signoff run signoff/mgt_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top

ci-function-slice:
	signoff run signoff/mgt_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_slice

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

# The top's supply sources for sign-off, from its power grid. The fragment is
# committed; this rewrites it after a change to the grid or the bumps.
.PHONY: top-sources
top-sources: build/mgt_top/3_pdn.odb
	DATABASE=build/mgt_top/3_pdn.odb SOURCES=signoff/mgt_top.sources.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------
include scripts/signoff.mk

# Integration tables, cell census and layout pictures
include scripts/docs.mk

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------
.PHONY: doc-test

SIGNOFF_LOGS = build/signoff/logs

# Runs one step of make signoff with its log, and adds its verdict to the
# summary. The line always succeeds, so every step runs whatever failed
# before it. A sign-off run gives its own verdict on its last line.
# $(1) step name, $(2) command
define signoff_step
	@echo "make signoff: $(1)"; \
	$(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; status=$${PIPESTATUS[0]}; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	if [ -z "$$verdict" ]; then verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); fi; \
	if [ $$status -ne 0 -a "$$verdict" = PASS ]; then verdict=FAIL; fi; \
	printf '%-16s %s\n' $(1) $$verdict >> $(SIGNOFF_LOGS)/summary
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary
	$(call signoff_step,build,$(MAKE) --no-print-directory NUM_CORES=$(THREADS) slice-final slice-views top-final)
	$(call signoff_step,mgt_slice,signoff run signoff/mgt_slice.toml -j $(THREADS) --out build/signoff/mgt_slice)
	$(call signoff_step,mgt_top,signoff run signoff/mgt_top.toml -j $(THREADS) --out build/signoff/mgt_top)
	$(call signoff_step,project-checks,$(MAKE) --no-print-directory CHECK_THREADS=$(THREADS) CHECK_BUILD=no project-checks)
	@echo "make signoff: summary (logs in $(SIGNOFF_LOGS))"; cat $(SIGNOFF_LOGS)/summary; \
	! grep -qv ' \(PASS\|OPEN\)$$' $(SIGNOFF_LOGS)/summary

# Hand-off views of both levels
include scripts/handoff.mk

doc-test:
	tclsh scripts/scan_chain_tables.tcl -slice $(SLICE_CHAINS) -top $(TOP_CHAINS) \
	  -slice_run $(or $(SLICE_RUN),$(DOCS_SLICE_RUN)) -top_run $(or $(TOP_RUN),$(DOCS_TOP_RUN)) \
	  -document doc/test.rst -order doc/scan_chain_order.rst

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
clean:
	rm -rf build/mgt_slice build/mgt_top build/signoff build/checks build/model
