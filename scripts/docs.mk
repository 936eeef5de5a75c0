# =============================================================================
# docs.mk
# Integration tables, cell census and layout pictures
# =============================================================================

# Included by the top Makefile and run from the project root. The databases
# default to the current build. For a copied run, name its files, e.g.
#   make layout-pictures DOCS_TOP_DIR=/path/to/run DOCS_TOP_RUN=top-route-5

DOCS_BUILD        ?= build/docs
DOCS_TOP_DIR      ?= build/mgt_top
DOCS_SLICE_DIR    ?= build/mgt_slice
DOCS_TOP_RUN      ?= top-route-15
DOCS_SLICE_RUN    ?= slice-final-2
DOCS_TOP_ODB      ?= $(DOCS_TOP_DIR)/final.odb
DOCS_TOP_DEF      ?= $(DOCS_TOP_DIR)/final.def
DOCS_TOP_CLOCKS   ?= $(DOCS_TOP_DIR)/reports/final_timing.txt
DOCS_SLICE_ODB    ?= $(DOCS_SLICE_DIR)/final.odb
DOCS_TOP_REPORT   ?= build/signoff/mgt_top/report.json
DOCS_SLICE_REPORT ?= build/signoff/mgt_slice/report.json
DOCS_TABLES       ?= scripts/integration_tables.py

DOCS_OPENROAD = openroad -no_splash -threads 2

.PHONY: integration-tables cell-census layout-pictures docs-selftest

# -----------------------------------------------------------------------------
# Integration tables
# -----------------------------------------------------------------------------
integration-tables:
	python3 $(DOCS_TABLES) --def $(DOCS_TOP_DEF) --clocks $(DOCS_TOP_CLOCKS) \
	  --top-report $(DOCS_TOP_REPORT) --slice-report $(DOCS_SLICE_REPORT) \
	  --top-run $(DOCS_TOP_RUN) --slice-run $(DOCS_SLICE_RUN) --out doc/integration

# -----------------------------------------------------------------------------
# Cell census
# -----------------------------------------------------------------------------
cell-census:
	@mkdir -p $(DOCS_BUILD)
	$(DOCS_OPENROAD) -python -exit scripts/cell_census.py $(DOCS_TOP_ODB) $(DOCS_SLICE_ODB) \
	  --top-run $(DOCS_TOP_RUN) --slice-run $(DOCS_SLICE_RUN) \
	  --include doc/integration_cells.inc --fragment $(DOCS_BUILD)/cell_census.rst \
	  > $(DOCS_BUILD)/cell_census.log 2>&1 || { cat $(DOCS_BUILD)/cell_census.log; exit 1; }
	@grep -v '^\[' $(DOCS_BUILD)/cell_census.log

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------
# The GUI is needed for the display controls. A picture is written to the
# build folder first and copied to runs/ only once the script has passed.
# The top also gets a zoom on the centre of its south band, in um.
DOCS_TOP_ZOOM ?= 300 0 600 50

DOCS_PICTURE = QT_QPA_PLATFORM=offscreen timeout 1200 $(DOCS_OPENROAD) -no_settings -gui scripts/layout_pictures.tcl

layout-pictures:
	@mkdir -p $(DOCS_BUILD)
	PICTURE_LEVEL=mgt_top PICTURE_DB=$(DOCS_TOP_ODB) PICTURE_RUN=$(DOCS_TOP_RUN) \
	  PICTURE_OUT=$(DOCS_BUILD)/mgt_top_routed.png \
	  PICTURE_ZOOM="$(DOCS_TOP_ZOOM)" PICTURE_ZOOM_OUT=$(DOCS_BUILD)/mgt_top_routed_centre.png \
	  $(DOCS_PICTURE) > $(DOCS_BUILD)/mgt_top_picture.log 2>&1 || { tail -n 20 $(DOCS_BUILD)/mgt_top_picture.log; exit 1; }
	PICTURE_LEVEL=mgt_slice PICTURE_DB=$(DOCS_SLICE_ODB) PICTURE_RUN=$(DOCS_SLICE_RUN) \
	  PICTURE_OUT=$(DOCS_BUILD)/mgt_slice_routed.png \
	  $(DOCS_PICTURE) > $(DOCS_BUILD)/mgt_slice_picture.log 2>&1 || { tail -n 20 $(DOCS_BUILD)/mgt_slice_picture.log; exit 1; }
	@grep -h '^PICTURE' $(DOCS_BUILD)/mgt_top_picture.log $(DOCS_BUILD)/mgt_slice_picture.log
	cp $(DOCS_BUILD)/mgt_top_routed.png $(DOCS_BUILD)/mgt_top_routed_centre.png \
	  $(DOCS_BUILD)/mgt_slice_routed.png runs/

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------
# Each bad input must fail with its message (expect_failure, scripts/
# signoff.mk), and the good inputs must pass. The truncated DEFs are cut from
# the top's own DEF, and the stand-in slice is the one of the layout figures'
# self-test. The census also gets two copies of the top's own database, one
# with tck cut from its tree and one with ring_clk on the core_clk tree.
DOCS_SELFTEST = $(DOCS_BUILD)/selftest
DOCS_COMMA   := ,
DOCS_TABLE_INPUTS = --clocks $(DOCS_TOP_CLOCKS) --top-report $(DOCS_TOP_REPORT) \
  --slice-report $(DOCS_SLICE_REPORT) --top-run $(DOCS_TOP_RUN) --slice-run $(DOCS_SLICE_RUN) \
  --out $(DOCS_SELFTEST)/tables
DOCS_CENSUS = $(DOCS_OPENROAD) -python -exit scripts/cell_census.py
DOCS_CENSUS_OUTPUTS = --top-run $(DOCS_TOP_RUN) --slice-run $(DOCS_SLICE_RUN) \
  --include $(DOCS_SELFTEST)/cells.inc --fragment $(DOCS_SELFTEST)/cells.rst

docs-selftest: SELFTEST = $(DOCS_SELFTEST)
docs-selftest:
	@rm -rf $(DOCS_SELFTEST); mkdir -p $(DOCS_SELFTEST)
	@tests/cases/integration/make_cases.sh $(DOCS_TOP_DEF) $(DOCS_SELFTEST) > $(DOCS_SELFTEST)/cases.log 2>&1 \
	  || { cat $(DOCS_SELFTEST)/cases.log; echo fail >> $(DOCS_SELFTEST)/results; }
	@DATABASE=$(DOCS_SELFTEST)/standin.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/layout_figures/make_database.tcl \
	  > $(DOCS_SELFTEST)/standin.log 2>&1 || { cat $(DOCS_SELFTEST)/standin.log; echo fail >> $(DOCS_SELFTEST)/results; }
	@TOP_DATABASE=$(DOCS_TOP_ODB) OUT=$(DOCS_SELFTEST) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/cell_census/make_databases.tcl \
	  > $(DOCS_SELFTEST)/trees.log 2>&1 || { cat $(DOCS_SELFTEST)/trees.log; echo fail >> $(DOCS_SELFTEST)/results; }

	@python3 $(DOCS_TABLES) --def $(DOCS_TOP_DEF) $(DOCS_TABLE_INPUTS) > $(DOCS_SELFTEST)/tables_good.log 2>&1 \
	  && { echo "selftest tables_good: ok, passed"; echo pass >> $(DOCS_SELFTEST)/results; } \
	  || { echo "selftest tables_good: FAIL on the run's own DEF"; echo fail >> $(DOCS_SELFTEST)/results; }
	$(call expect_failure,tables_cut_before_pins,no UNITS$(DOCS_COMMA) DIEAREA or PINS section, \
	  python3 $(DOCS_TABLES) --def $(DOCS_SELFTEST)/cut_before_pins.def $(DOCS_TABLE_INPUTS))
	$(call expect_failure,tables_cut_in_pins,PINS declares [0-9]* pins$(DOCS_COMMA) [0-9]* read before the file ends, \
	  python3 $(DOCS_TABLES) --def $(DOCS_SELFTEST)/cut_in_pins.def $(DOCS_TABLE_INPUTS))

	@$(DOCS_CENSUS) $(DOCS_TOP_ODB) $(DOCS_SLICE_ODB) $(DOCS_CENSUS_OUTPUTS) > $(DOCS_SELFTEST)/census_good.log 2>&1 \
	  && { echo "selftest census_good: ok, passed"; echo pass >> $(DOCS_SELFTEST)/results; } \
	  || { echo "selftest census_good: FAIL on the run's own databases"; echo fail >> $(DOCS_SELFTEST)/results; }
	$(call expect_failure,census_swapped,CENSUS FAIL .* holds mgt_slice$(DOCS_COMMA) expected mgt_top, \
	  $(DOCS_CENSUS) $(DOCS_SLICE_ODB) $(DOCS_TOP_ODB) $(DOCS_CENSUS_OUTPUTS))
	$(call expect_failure,census_standin,CENSUS FAIL .*standin.odb: no clock cells, \
	  $(DOCS_CENSUS) $(DOCS_TOP_ODB) $(DOCS_SELFTEST)/standin.odb $(DOCS_CENSUS_OUTPUTS))
	$(call expect_failure,census_tck_cut,CENSUS FAIL .*tck_cut.odb: [0-9$(DOCS_COMMA)]* clock cells reach no clock port, \
	  $(DOCS_CENSUS) $(DOCS_SELFTEST)/tck_cut.odb $(DOCS_SLICE_ODB) $(DOCS_CENSUS_OUTPUTS))
	$(call expect_failure,census_merged_trees,CENSUS FAIL .*merged_trees.odb: the trees hold [0-9$(DOCS_COMMA)]* of [0-9$(DOCS_COMMA)]* clock cells, \
	  $(DOCS_CENSUS) $(DOCS_SELFTEST)/merged_trees.odb $(DOCS_SLICE_ODB) $(DOCS_CENSUS_OUTPUTS))

	@passed=$$(grep -c pass $(DOCS_SELFTEST)/results); failed=$$(grep -c fail $(DOCS_SELFTEST)/results); \
	echo "docs selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq 8
