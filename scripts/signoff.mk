# =============================================================================
# signoff.mk
# The project's own sign-off checks
# =============================================================================

# Included by the top Makefile and run from the project root. The inputs are
# the final views of both levels. CHECK_STAGE names an earlier database
# instead (4_place, say), from which netlists and parasitics estimated from
# placement are written under build/checks.

FLOW_HOME     ?= /opt/orfs/flow
CHECK_THREADS ?= 3
CHECK_STAGE   ?= final
CHECKS        ?= build/checks
CHECK_BUILD   ?= yes

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 1
CHECK_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_NLDM     = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The levels' files are prerequisites of the checks unless CHECK_BUILD is no,
# as make signoff sets it after building them in a step of its own. A failed
# build is then not retried by every check, and a check fails at once on a
# missing file. The placed views still follow the content of the databases
# that are there.
check_inputs = $(if $(filter no,$(CHECK_BUILD)),$(filter-out build/mgt_slice/% build/mgt_top/%,$(1)),$(1))

SLICE_ODB      ?= build/mgt_slice/$(CHECK_STAGE).odb
TOP_ODB        ?= build/mgt_top/$(CHECK_STAGE).odb
SLICE_CHAINS   ?= build/mgt_slice/scan_chains.txt
TOP_CHAINS     ?= build/mgt_top/scan_chains.txt
SLICE_LIB_SLOW ?= build/mgt_slice/mgt_slice_slow.lib
SLICE_LIB_FAST ?= build/mgt_slice/mgt_slice_fast.lib

# The layout figures of a final database read its extracted parasitics, and
# those of an earlier one estimate them from placement.
ifeq ($(CHECK_STAGE),final)
SLICE_NETLIST   ?= build/mgt_slice/final.v
TOP_NETLIST     ?= build/mgt_top/final.v
SLICE_SPEF_SLOW ?= build/mgt_slice/slow.spef
SLICE_SPEF_FAST ?= build/mgt_slice/fast.spef
TOP_SPEF_SLOW   ?= build/mgt_top/slow.spef
TOP_SPEF_FAST   ?= build/mgt_top/fast.spef
FLAT_STAGE       = routed
FIGURES_SPEF     = $(1)
else
SLICE_NETLIST   ?= $(CHECKS)/placed/mgt_slice.v
TOP_NETLIST     ?= $(CHECKS)/placed/mgt_top.v
SLICE_SPEF_SLOW ?= $(CHECKS)/placed/mgt_slice.spef
SLICE_SPEF_FAST ?= $(SLICE_SPEF_SLOW)
TOP_SPEF_SLOW   ?= $(CHECKS)/placed/mgt_top.spef
TOP_SPEF_FAST   ?= $(TOP_SPEF_SLOW)
FLAT_STAGE       = placed
FIGURES_SPEF     =
endif

# Netlists and estimated parasitics of placed databases
PLACED_LIBERTY = $(wildcard $(CHECK_NLDM)/asap7sc7p5t_*VT_SS_nldm_2*.lib*) $(CHECK_NLDM)/fakeram_256x64.lib

$(eval $(call signature_rule,$(CHECKS)/placed/mgt_slice.signature,$(CHECKS)/placed/mgt_slice.v $(CHECKS)/placed/mgt_slice.spef, \
  $(SLICE_ODB) scripts/placed_views.tcl,FLOW_HOME PLACED_LIBERTY,$(call check_inputs,$(SLICE_ODB))))
$(CHECKS)/placed/mgt_slice.v $(CHECKS)/placed/mgt_slice.spef &: $(CHECKS)/placed/mgt_slice.signature
	@mkdir -p $(@D)
	@DATABASE=$(SLICE_ODB) NETLIST=$(CHECKS)/placed/mgt_slice.v SPEF=$(CHECKS)/placed/mgt_slice.spef \
	  LIBERTY="$(PLACED_LIBERTY)" FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/placed_views.tcl > $(CHECKS)/placed/mgt_slice.log 2>&1 \
	  && grep -h '^placed_views' $(CHECKS)/placed/mgt_slice.log
	$(record_inputs)

$(eval $(call signature_rule,$(CHECKS)/placed/mgt_top.signature,$(CHECKS)/placed/mgt_top.v $(CHECKS)/placed/mgt_top.spef, \
  $(TOP_ODB) $(SLICE_LIB_SLOW) scripts/placed_views.tcl,FLOW_HOME PLACED_LIBERTY,$(call check_inputs,$(TOP_ODB))))
$(CHECKS)/placed/mgt_top.v $(CHECKS)/placed/mgt_top.spef &: $(CHECKS)/placed/mgt_top.signature
	@mkdir -p $(@D)
	@DATABASE=$(TOP_ODB) NETLIST=$(CHECKS)/placed/mgt_top.v SPEF=$(CHECKS)/placed/mgt_top.spef \
	  LIBERTY="$(PLACED_LIBERTY) $(SLICE_LIB_SLOW)" FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/placed_views.tcl > $(CHECKS)/placed/mgt_top.log 2>&1 \
	  && grep -h '^placed_views' $(CHECKS)/placed/mgt_top.log
	$(record_inputs)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
PROJECT_CHECKS = project-scan-shift project-reset-x project-bist-netlist \
                 project-flat-timing project-layout-figures

.PHONY: project-checks project-checks-selftest $(PROJECT_CHECKS)

# Every check runs, whatever failed before it.
project-checks:
	@failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "project checks: $$check"; \
	  $(CHECK_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "project checks: $$(( $(words $(PROJECT_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
project-scan-shift: $(call check_inputs,$(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_CHAINS) $(TOP_CHAINS))
	@tclsh scripts/scan_shift_sim.tcl -level mgt_slice -chains $(SLICE_CHAINS) \
	  -work $(CHECKS)/scan/mgt_slice -netlist $(SLICE_NETLIST); slice=$$?; \
	tclsh scripts/scan_shift_sim.tcl -level mgt_top -chains $(TOP_CHAINS) \
	  -work $(CHECKS)/scan/mgt_top -netlist $(TOP_NETLIST) -netlist $(SLICE_NETLIST); top=$$?; \
	test $$slice -eq 0 -a $$top -eq 0

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
project-reset-x: $(call check_inputs,$(SLICE_NETLIST) $(TOP_NETLIST))
	@tclsh scripts/reset_x_sim.tcl -level mgt_slice -design designs/mgt_slice.json \
	  -work $(CHECKS)/reset/mgt_slice -netlist $(SLICE_NETLIST); slice=$$?; \
	tclsh scripts/reset_x_sim.tcl -level mgt_top -design design.json \
	  -work $(CHECKS)/reset/mgt_top -netlist $(TOP_NETLIST) -netlist $(SLICE_NETLIST); top=$$?; \
	test $$slice -eq 0 -a $$top -eq 0

# -----------------------------------------------------------------------------
# BIST on the netlist
# -----------------------------------------------------------------------------
project-bist-netlist: $(call check_inputs,$(SLICE_NETLIST) $(TOP_NETLIST))
	@tclsh scripts/bist_netlist_sim.tcl -work $(CHECKS)/bist -threads $(CHECK_THREADS) \
	  -netlist $(TOP_NETLIST) -netlist $(SLICE_NETLIST)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# One sta session for each mode and corner, CHECK_THREADS at a time.
FLAT_LOGS = $(foreach mode,func shift bist,$(foreach corner,slow fast,$(CHECKS)/flat/$(mode)_$(corner).log))

project-flat-timing:
	@rm -f $(FLAT_LOGS)
	@$(CHECK_MAKE) -k -j $(CHECK_THREADS) $(FLAT_LOGS); status=$$?; \
	cat $(FLAT_LOGS) 2>/dev/null | grep -h '^FLAT\|^flat_timing' | sort -u; \
	exit $$status

$(CHECKS)/flat/%.log: $(call check_inputs,$(TOP_NETLIST) $(SLICE_NETLIST) $(TOP_SPEF_SLOW) $(TOP_SPEF_FAST) \
                      $(SLICE_SPEF_SLOW) $(SLICE_SPEF_FAST)) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_STAGE=$(FLAT_STAGE) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(if $(findstring slow,$*),$(TOP_SPEF_SLOW),$(TOP_SPEF_FAST)) \
	  FLAT_SLICE_SPEF=$(if $(findstring slow,$*),$(SLICE_SPEF_SLOW),$(SLICE_SPEF_FAST)) \
	  FLAT_REPORT=$(CHECKS)/flat/$*_paths.txt FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit scripts/flat_timing.tcl > $@ 2>&1

# -----------------------------------------------------------------------------
# Layout figures
# -----------------------------------------------------------------------------
# The top traces its chains into the slices with the slice's own lengths, so
# the slice's layout figures come first.
FIGURE_RUNS = $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))
FIGURE_LOGS = $(foreach level,mgt_slice mgt_top,$(CHECKS)/figures/$(level)_layout.log \
                $(foreach run,$(FIGURE_RUNS),$(CHECKS)/figures/$(level)_$(run).log))

project-layout-figures:
	@rm -f $(FIGURE_LOGS)
	@$(CHECK_MAKE) -k -j $(CHECK_THREADS) $(FIGURE_LOGS); status=$$?; \
	cat $(FIGURE_LOGS) 2>/dev/null | grep -h '^FIGURES\|^layout_figures'; \
	exit $$status

$(CHECKS)/figures/mgt_slice_layout.log: $(call check_inputs,$(SLICE_ODB)) scripts/layout_figures.tcl
	@mkdir -p $(@D)
	@FIGURES_LEVEL=mgt_slice FIGURES_PART=layout FIGURES_DB=$(SLICE_ODB) \
	  FIGURES_OUT=$(CHECKS)/figures/mgt_slice_layout.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl > $@ 2>&1

$(CHECKS)/figures/mgt_top_layout.log: $(call check_inputs,$(TOP_ODB)) $(CHECKS)/figures/mgt_slice_layout.log \
                                      scripts/layout_figures.tcl
	@mkdir -p $(@D)
	@FIGURES_LEVEL=mgt_top FIGURES_PART=layout FIGURES_DB=$(TOP_ODB) \
	  FIGURES_PARTITION_CHAINS=$(CHECKS)/figures/mgt_slice_layout.txt \
	  FIGURES_OUT=$(CHECKS)/figures/mgt_top_layout.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl > $@ 2>&1

$(CHECKS)/figures/mgt_slice_%.log: $(call check_inputs,$(SLICE_ODB) $(call FIGURES_SPEF,$(SLICE_SPEF_SLOW) $(SLICE_SPEF_FAST))) \
                                   scripts/layout_figures.tcl
	@mkdir -p $(@D)
	@FIGURES_LEVEL=mgt_slice FIGURES_PART=clocks FIGURES_DB=$(SLICE_ODB) \
	  FIGURES_MODE=$(firstword $(subst _, ,$*)) FIGURES_CORNER=$(lastword $(subst _, ,$*)) \
	  FIGURES_SPEF=$(call FIGURES_SPEF,$(if $(findstring slow,$*),$(SLICE_SPEF_SLOW),$(SLICE_SPEF_FAST))) \
	  FIGURES_OUT=$(CHECKS)/figures/mgt_slice_$*.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl > $@ 2>&1

$(CHECKS)/figures/mgt_top_%.log: $(call check_inputs,$(TOP_ODB) $(call FIGURES_SPEF,$(TOP_SPEF_SLOW) $(TOP_SPEF_FAST)) \
                                 $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)) scripts/layout_figures.tcl
	@mkdir -p $(@D)
	@FIGURES_LEVEL=mgt_top FIGURES_PART=clocks FIGURES_DB=$(TOP_ODB) \
	  FIGURES_MODE=$(firstword $(subst _, ,$*)) FIGURES_CORNER=$(lastword $(subst _, ,$*)) \
	  FIGURES_SPEF=$(call FIGURES_SPEF,$(if $(findstring slow,$*),$(TOP_SPEF_SLOW),$(TOP_SPEF_FAST))) \
	  FIGURES_SLICE_LIB=$(if $(findstring slow,$*),$(SLICE_LIB_SLOW),$(SLICE_LIB_FAST)) \
	  FIGURES_OUT=$(CHECKS)/figures/mgt_top_$*.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl > $@ 2>&1

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------
# Each check must fail on its bad case in tests/cases, and print why.
SELFTEST     = $(CHECKS)/selftest
SELFTEST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(1) case name, $(2) text that the failure prints, $(3) command
define expect_failure
	@mkdir -p $(SELFTEST); \
	if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest $(1): FAIL, the check passed its bad case"; echo fail >> $(SELFTEST)/results; \
	elif ! grep -q '$(2)' $(SELFTEST)/$(1).log; then \
	  echo "selftest $(1): FAIL, the check failed without printing '$(2)'"; echo fail >> $(SELFTEST)/results; \
	else \
	  echo "selftest $(1): ok, failed with '$(2)'"; echo pass >> $(SELFTEST)/results; \
	fi
endef

project-checks-selftest:
	@rm -rf $(SELFTEST); mkdir -p $(SELFTEST)
	@tclsh scripts/scan_shift_sim.tcl -level mgt_slice -chains tests/cases/scan_shift/chains_good.txt \
	  -work $(SELFTEST)/scan_good -netlist tests/cases/scan_shift/mgt_slice_small.v > $(SELFTEST)/scan_good.log 2>&1 \
	  && { echo "selftest scan_good: ok, passed"; echo pass >> $(SELFTEST)/results; } \
	  || { echo "selftest scan_good: FAIL on a good chain file"; echo fail >> $(SELFTEST)/results; }
	$(call expect_failure,scan_wrong_length,chain  2 length    4 parity 1: 64 bits checked, \
	  tclsh scripts/scan_shift_sim.tcl -level mgt_slice -chains tests/cases/scan_shift/chains_wrong_length.txt \
	  -work $(SELFTEST)/scan_bad -netlist tests/cases/scan_shift/mgt_slice_small.v)
	$(call expect_failure,reset_unknown_idle,idle *unknown, \
	  tclsh scripts/reset_x_sim.tcl -level mgt_slice -design tests/cases/reset_x/mgt_slice_unknown_idle.json \
	  -work $(SELFTEST)/reset)
	$(call expect_failure,flat_negative_slack,FLAT func  slow setup WNS *-, \
	  env FLAT_MODE=func FLAT_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_NETLIST=tests/cases/flat_timing/mgt_top_small.v \
	  FLAT_SLICE_NETLIST=tests/cases/scan_shift/mgt_slice_small.v \
	  FLAT_TOP_SPEF=tests/cases/flat_timing/mgt_top_small.spef \
	  FLAT_SLICE_SPEF=tests/cases/flat_timing/mgt_slice_small.spef \
	  sta -no_init -exit scripts/flat_timing.tcl)
	@DATABASE=$(SELFTEST)/unbalanced.odb FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) tests/cases/layout_figures/make_database.tcl > $(SELFTEST)/unbalanced.log 2>&1
	$(call expect_failure,figures_unbalanced,longest chain is 160.0%, \
	  env FIGURES_LEVEL=mgt_slice FIGURES_PART=layout FIGURES_DB=$(SELFTEST)/unbalanced.odb \
	  FIGURES_OUT=$(SELFTEST)/unbalanced_layout.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl)
	$(call expect_failure,figures_slvt,SLVT share 38.2% is over 32%, \
	  env FIGURES_LEVEL=mgt_slice FIGURES_PART=layout FIGURES_DB=$(SELFTEST)/unbalanced.odb \
	  FIGURES_OUT=$(SELFTEST)/unbalanced_layout.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl)
	$(call expect_failure,figures_clock_slew,clock pins over the 1.0 ps clock-path limit, \
	  env FIGURES_LEVEL=mgt_slice FIGURES_PART=clocks FIGURES_MODE=func FIGURES_CORNER=slow \
	  FIGURES_DB=$(SELFTEST)/unbalanced.odb FIGURES_SDC=tests/cases/layout_figures/clock_limit.sdc \
	  FIGURES_OUT=$(SELFTEST)/unbalanced_clocks.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/layout_figures.tcl)
	$(call expect_failure,bist_address_off,FAIL runs same_read, \
	  tclsh scripts/bist_netlist_sim.tcl -work $(SELFTEST)/bist -threads $(CHECK_THREADS) -runs same_read \
	  -sram_model tests/cases/bist_netlist/fakeram_256x64_address_off.sv \
	  $(foreach file,$(SELFTEST_RTL),-netlist $(file)))
	$(call expect_failure,bist_last_failure,two_reads: slice 5 BIST_FIRST 80000063, \
	  tclsh scripts/bist_netlist_sim.tcl -work $(SELFTEST)/bist_last -threads $(CHECK_THREADS) -runs two_reads \
	  $(foreach file,$(subst rtl/mgt_bist_engine.sv,tests/cases/bist_netlist/mgt_bist_engine_last_failure.sv,$(SELFTEST_RTL)),-netlist $(file)))
	@grep -q 'two_reads: slice 5 BIST_FIRST 80000063, expected 80000311, read through the TAP' $(SELFTEST)/bist_last_failure.log \
	  && { echo "selftest bist_last_failure_tap: ok, the TAP read of slice 5 failed too"; echo pass >> $(SELFTEST)/results; } \
	  || { echo "selftest bist_last_failure_tap: FAIL, the TAP read of slice 5 was not caught"; echo fail >> $(SELFTEST)/results; }
	@passed=$$(grep -c pass $(SELFTEST)/results); failed=$$(grep -c fail $(SELFTEST)/results); \
	echo "project checks selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
