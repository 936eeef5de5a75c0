# =============================================================================
# handoff.mk
# Hard-block views of both levels, their read-back and manifest
# =============================================================================

# Included by the top Makefile and run from the project root. Each level's
# views go to build/handoff/LEVEL, with build/handoff/MANIFEST.csv beside
# them. The manifest has one row for each file, with these columns:
#
#   level           mgt_slice or mgt_top
#   kind            gds, lef, liberty, netlist, netlist_supplies, spef, sdc, scan_chains
#   corner_or_mode  slow, typical or fast; func, bist or shift
#   file            path under build/handoff
#   bytes, sha256   of the file
#   commit          git rev-parse HEAD, with -dirty when tracked files differ
#   run             run that made the database (HANDOFF_RUN_SLICE, HANDOFF_RUN_TOP)
#   database        final database (HANDOFF_SLICE_ODB, HANDOFF_TOP_ODB)
#   estimate        set on the timing views, which rest on the typical-only SRAM model
#   read_back       tool and check that read the view, or "not read back"
#   result          PASS, FAIL or NOT READ, with the check's summary
#
# make handoff rebuilds everything, since the databases can come from
# another folder with older dates. It stops when a view cannot be written. A
# failed read-back lets the other checks run, and fails make handoff once the
# manifest is written.

HANDOFF           ?= build/handoff
HANDOFF_WORK      ?= build/handoff_work
HANDOFF_JOBS      ?= 2
HANDOFF_SLICE_DIR ?= build/mgt_slice
HANDOFF_TOP_DIR   ?= build/mgt_top

# Runs default to the last of each level in the run table that reached GDS.
# A database from a run not yet in the table needs its name given here.
HANDOFF_RUN_SLICE ?= $(shell python3 scripts/handoff_manifest.py latest-run slice)
HANDOFF_RUN_TOP   ?= $(shell python3 scripts/handoff_manifest.py latest-run top)

# -----------------------------------------------------------------------------
# Databases and views
# -----------------------------------------------------------------------------
HANDOFF_SLICE_ODB         ?= $(HANDOFF_SLICE_DIR)/final.odb
HANDOFF_SLICE_NETLIST     ?= $(HANDOFF_SLICE_DIR)/final.v
HANDOFF_SLICE_GDS         ?= $(HANDOFF_SLICE_DIR)/final.gds
HANDOFF_SLICE_SPEF_SLOW   ?= $(HANDOFF_SLICE_DIR)/slow.spef
HANDOFF_SLICE_SPEF_FAST   ?= $(HANDOFF_SLICE_DIR)/fast.spef
HANDOFF_SLICE_CHAINS      ?= $(HANDOFF_SLICE_DIR)/scan_chains.txt
HANDOFF_SLICE_LEF         ?= $(HANDOFF_SLICE_DIR)/mgt_slice.lef
HANDOFF_SLICE_LIB_SLOW    ?= $(HANDOFF_SLICE_DIR)/mgt_slice_slow.lib
HANDOFF_SLICE_LIB_TYPICAL ?= $(HANDOFF_SLICE_DIR)/mgt_slice_typical.lib
HANDOFF_SLICE_LIB_FAST    ?= $(HANDOFF_SLICE_DIR)/mgt_slice_fast.lib

HANDOFF_TOP_ODB           ?= $(HANDOFF_TOP_DIR)/final.odb
HANDOFF_TOP_NETLIST       ?= $(HANDOFF_TOP_DIR)/final.v
HANDOFF_TOP_GDS           ?= $(HANDOFF_TOP_DIR)/final.gds
HANDOFF_TOP_SPEF_SLOW     ?= $(HANDOFF_TOP_DIR)/slow.spef
HANDOFF_TOP_SPEF_FAST     ?= $(HANDOFF_TOP_DIR)/fast.spef
HANDOFF_TOP_CHAINS        ?= $(HANDOFF_TOP_DIR)/scan_chains.txt

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func bist shift
HANDOFF_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM

HANDOFF_SLICE_OUT = $(HANDOFF)/mgt_slice
HANDOFF_TOP_OUT   = $(HANDOFF)/mgt_top
HANDOFF_LOGS      = $(HANDOFF_WORK)/logs
HANDOFF_READBACK  = $(HANDOFF_WORK)/readback

HANDOFF_COPIES = $(HANDOFF_SLICE_OUT)/mgt_slice.gds $(HANDOFF_SLICE_OUT)/mgt_slice.v \
                 $(HANDOFF_SLICE_OUT)/mgt_slice.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_OUT)/mgt_slice_$(corner).lib) \
                 $(HANDOFF_SLICE_OUT)/mgt_slice_slow.spef $(HANDOFF_SLICE_OUT)/mgt_slice_fast.spef \
                 $(HANDOFF_SLICE_OUT)/mgt_slice_scan_chains.txt \
                 $(HANDOFF_TOP_OUT)/mgt_top.gds $(HANDOFF_TOP_OUT)/mgt_top.v \
                 $(HANDOFF_TOP_OUT)/mgt_top_slow.spef $(HANDOFF_TOP_OUT)/mgt_top_fast.spef \
                 $(HANDOFF_TOP_OUT)/mgt_top_scan_chains.txt

HANDOFF_WRITTEN = $(HANDOFF_SLICE_OUT)/mgt_slice_lvs.v $(HANDOFF_TOP_OUT)/mgt_top_lvs.v \
                  $(HANDOFF_TOP_OUT)/mgt_top.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/mgt_top_$(corner).lib) \
                  $(foreach level,mgt_slice mgt_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

HANDOFF_CHECKS = $(foreach level,mgt_slice mgt_top,$(HANDOFF_READBACK)/$(level)_gds.log \
                   $(HANDOFF_READBACK)/$(level)_place.log \
                   $(HANDOFF_READBACK)/$(level)_spef_slow.log $(HANDOFF_READBACK)/$(level)_spef_fast.log \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READBACK)/$(level)_sdc_$(mode).log))

HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 1
HANDOFF_STA      = sta -no_init -no_splash -exit -threads 1
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-manifest handoff-selftest

# -----------------------------------------------------------------------------
# Entry points
# -----------------------------------------------------------------------------
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-manifest

handoff-views: $(HANDOFF_COPIES) $(HANDOFF_WRITTEN) $(HANDOFF_CHECKS)

handoff-manifest:
	python3 scripts/handoff_manifest.py write --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	  --manifest $(HANDOFF)/MANIFEST.csv --slice-run "$(HANDOFF_RUN_SLICE)" --top-run "$(HANDOFF_RUN_TOP)" \
	  --slice-database $(HANDOFF_SLICE_ODB) --top-database $(HANDOFF_TOP_ODB)

handoff-selftest:
	sh tests/cases/handoff/run.sh

# -----------------------------------------------------------------------------
# Copies of the final views
# -----------------------------------------------------------------------------
# The databases are no prerequisites. flow.mk has rules for those under
# build/LEVEL, and make would otherwise run the flow to bring them up to date.
# $(1) destination, $(2) source
define handoff_copy
$(1):
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice.gds,$(HANDOFF_SLICE_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice.v,$(HANDOFF_SLICE_NETLIST)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice.lef,$(HANDOFF_SLICE_LEF)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice_slow.lib,$(HANDOFF_SLICE_LIB_SLOW)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice_typical.lib,$(HANDOFF_SLICE_LIB_TYPICAL)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice_fast.lib,$(HANDOFF_SLICE_LIB_FAST)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice_slow.spef,$(HANDOFF_SLICE_SPEF_SLOW)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice_fast.spef,$(HANDOFF_SLICE_SPEF_FAST)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/mgt_slice_scan_chains.txt,$(HANDOFF_SLICE_CHAINS)))
$(eval $(call handoff_copy,$(HANDOFF_TOP_OUT)/mgt_top.gds,$(HANDOFF_TOP_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_TOP_OUT)/mgt_top.v,$(HANDOFF_TOP_NETLIST)))
$(eval $(call handoff_copy,$(HANDOFF_TOP_OUT)/mgt_top_slow.spef,$(HANDOFF_TOP_SPEF_SLOW)))
$(eval $(call handoff_copy,$(HANDOFF_TOP_OUT)/mgt_top_fast.spef,$(HANDOFF_TOP_SPEF_FAST)))
$(eval $(call handoff_copy,$(HANDOFF_TOP_OUT)/mgt_top_scan_chains.txt,$(HANDOFF_TOP_CHAINS)))

# -----------------------------------------------------------------------------
# Views written from the databases
# -----------------------------------------------------------------------------
# One OpenROAD session a view, with its log under the work folder.
# $(1) log name, $(2) environment
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(2) HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@grep -h '^handoff_views' $(HANDOFF_LOGS)/$(1).log
endef

HANDOFF_SLICE_ENV = LEVEL=mgt_slice HANDOFF_DATABASE=$(HANDOFF_SLICE_ODB) \
                    HANDOFF_SPEF_SLOW=$(HANDOFF_SLICE_SPEF_SLOW) HANDOFF_SPEF_FAST=$(HANDOFF_SLICE_SPEF_FAST)
HANDOFF_TOP_ENV   = LEVEL=mgt_top $(TOP_FINAL_ENV) HANDOFF_DATABASE=$(HANDOFF_TOP_ODB) \
                    HANDOFF_SPEF_SLOW=$(HANDOFF_TOP_SPEF_SLOW) HANDOFF_SPEF_FAST=$(HANDOFF_TOP_SPEF_FAST)

$(HANDOFF_SLICE_OUT)/mgt_slice_lvs.v:
	$(call handoff_session,mgt_slice_netlist,$(HANDOFF_SLICE_ENV) HANDOFF_VIEW=netlist)

$(HANDOFF_TOP_OUT)/mgt_top_lvs.v $(HANDOFF_TOP_OUT)/mgt_top.lef &:
	$(call handoff_session,mgt_top_netlist,$(HANDOFF_TOP_ENV) HANDOFF_VIEW=netlist HANDOFF_LEF=$(HANDOFF_TOP_OUT)/mgt_top.lef)

# The top's timing views are timed against the slice's views in
# build/mgt_slice, which setup.tcl reads whatever HANDOFF_SLICE_DIR names.
$(HANDOFF_TOP_OUT)/mgt_top_%.lib:
	$(call handoff_session,mgt_top_liberty_$*,$(HANDOFF_TOP_ENV) HANDOFF_VIEW=liberty CORNER=$*)

$(HANDOFF_SLICE_OUT)/mgt_slice_%.sdc:
	$(call handoff_session,mgt_slice_sdc_$*,$(HANDOFF_SLICE_ENV) HANDOFF_VIEW=sdc TIMING_MODE=$*)

$(HANDOFF_TOP_OUT)/mgt_top_%.sdc:
	$(call handoff_session,mgt_top_sdc_$*,$(HANDOFF_TOP_ENV) HANDOFF_VIEW=sdc TIMING_MODE=$*)

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# Each check writes its log with the tool's exit status, and never stops the
# build, so that every check runs and the manifest judges them all. The SDCs
# are read on the netlist and the slow SPEF alone.
# $(1) command
define handoff_check
	@mkdir -p $(@D)
	@$(1) > $@ 2>&1; echo "handoff_status: $$?" >> $@
	@grep -h '^handoff_check' $@ | sed 's|^|$(notdir $(basename $@)): |' || echo "$(notdir $(basename $@)): no verdict"
endef

# $(1) level
define handoff_layout_checks
$(HANDOFF_READBACK)/$(1)_gds.log: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef
	$$(call handoff_check,$(HANDOFF_PYTHON) scripts/handoff_gds.py $$< $$(word 2,$$^) $(1) --allow-empty fakeram_256x64)

$(HANDOFF_READBACK)/$(1)_place.log: $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
	$$(call handoff_check,LEVEL=$(1) HANDOFF_LEF=$$< HANDOFF_LIBERTY="$$(wordlist 2,4,$$^)" \
	  HANDOFF_WORK=$(HANDOFF_WORK)/place $(HANDOFF_OPENROAD) scripts/handoff_place.tcl)
endef

$(eval $(call handoff_layout_checks,mgt_slice))
$(eval $(call handoff_layout_checks,mgt_top))

$(HANDOFF_READBACK)/mgt_slice_spef_%.log: $(HANDOFF_SLICE_OUT)/mgt_slice.v $(HANDOFF_SLICE_OUT)/mgt_slice_%.spef
	$(call handoff_check,LEVEL=mgt_slice HANDOFF_NETLIST=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_CORNER=$* \
	  HANDOFF_MACRO_LIBERTY=$(HANDOFF_NLDM)/fakeram_256x64.lib $(HANDOFF_STA) scripts/handoff_spef.tcl)

$(HANDOFF_READBACK)/mgt_top_spef_%.log: $(HANDOFF_TOP_OUT)/mgt_top.v $(HANDOFF_TOP_OUT)/mgt_top_%.spef \
                                        $(HANDOFF_SLICE_OUT)/mgt_slice_%.lib
	$(call handoff_check,LEVEL=mgt_top $(TOP_FINAL_ENV) HANDOFF_NETLIST=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_CORNER=$* \
	  HANDOFF_MACRO_LIBERTY="$(word 3,$^)" $(HANDOFF_STA) scripts/handoff_spef.tcl)

$(HANDOFF_READBACK)/mgt_slice_sdc_%.log: $(HANDOFF_SLICE_OUT)/mgt_slice.v $(HANDOFF_SLICE_OUT)/mgt_slice_slow.spef \
                                        $(HANDOFF_SLICE_OUT)/mgt_slice_%.sdc
	$(call handoff_check,LEVEL=mgt_slice HANDOFF_NETLIST=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	  HANDOFF_MACRO_LIBERTY=$(HANDOFF_NLDM)/fakeram_256x64.lib $(HANDOFF_STA) scripts/handoff_sdc.tcl)

$(HANDOFF_READBACK)/mgt_top_sdc_%.log: $(HANDOFF_TOP_OUT)/mgt_top.v $(HANDOFF_TOP_OUT)/mgt_top_slow.spef \
                                      $(HANDOFF_TOP_OUT)/mgt_top_%.sdc $(HANDOFF_SLICE_OUT)/mgt_slice_slow.lib
	$(call handoff_check,LEVEL=mgt_top $(TOP_FINAL_ENV) HANDOFF_NETLIST=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	  HANDOFF_MACRO_LIBERTY="$(word 4,$^)" $(HANDOFF_STA) scripts/handoff_sdc.tcl)
