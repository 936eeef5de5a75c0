# =============================================================================
# flow.mk
# Synthesis and physical stages of both levels
# =============================================================================

# Included by the top Makefile and run from the project root. Every stage
# reads the previous stage's database under build/LEVEL and writes its own.

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
ASAP7_USE_VT ?= LVT

export FLOW_HOME NUM_CORES ASAP7_USE_VT

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
# The platform assigns DONT_USE_CELLS itself, so it is given on the command
# line. DFFHQx4 has no scan twin, and every flop must become an SDFH.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Run one stage script of a level, with its log beside the databases.
# $(1) level, $(2) stage name, $(3) script, $(4) extra environment
# A stage that ends with status 3 stopped in an ECO's detailed routing on
# DRT-1231 and runs again, up to four times in all (flow/scripts/eco_route.tcl).
define run_stage
	@mkdir -p build/$(1)/logs
	@rm -f build/$(1)/reports/$(2)_no_access.txt
	: > build/$(1)/logs/$(2).log; run=1; \
	until LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(4) $(OPENROAD) $(3) >> build/$(1)/logs/$(2).log 2>&1; do \
	  status=$$?; \
	  if [ $$status -ne 3 ] || [ $$run -ge 4 ]; then tail -n 30 build/$(1)/logs/$(2).log; exit 1; fi; \
	  echo "STAGE $(1) $(2) run $$run stopped on DRT-1231, runs again" | tee -a build/$(1)/logs/$(2).log; \
	  run=$$((run + 1)); \
	done
	@grep -h '^STAGE' build/$(1)/logs/$(2).log || true
endef

# Cell views of the GDS merge
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
VT_TAGS   = $(patsubst %VT,%,$(ASAP7_USE_VT))
CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach tag,$(VT_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS  = $(foreach tag,$(VT_TAGS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The Vt of the top's last setup swaps (stage 5_8_vt) and the margins that
# they give the setup endpoints, in ps: every endpoint, and those whose
# worst path starts at an input port. The project's flat timing counts the
# port budgets from a late reference arrival 24.1 ps after the top's own at
# SS (top-route-11), since its mean takes in the slices' registers, so a
# port path needs that much more than sign-off asks, and 3 ps besides. The
# stages from 5_8_vt on, and the hand-off sessions of the top, load the
# Vt's libraries besides ASAP7_USE_VT's.
TOP_ECO_VT               = SLVT
TOP_VT_SETUP_MARGIN      = 5.0
TOP_VT_PORT_SETUP_MARGIN = 27.0
TOP_VT_MAX_STEPS         = 8
# The slices' clock trunk (stage 5_9_clock_vt) takes the same Vt where that
# sets the slices' registers on the top's mean. A slice's registers arrive on
# average this long after its clock pin, in ps at SS and FF: flat timing of
# top-route-14 (func), the mean over each slice's 3,564 registers less its
# pin's arrival at the top, the same for all eight within 0.1 ps. The swaps
# leave at least the hold and setup margins below on every path from or to a
# slice.
TOP_SLICE_CLOCK_LATENCY_SLOW = 245.0
TOP_SLICE_CLOCK_LATENCY_FAST = 150.4
TOP_CLOCK_VT_HOLD_MARGIN     = 10.0
TOP_CLOCK_VT_SETUP_MARGIN    = 50.0
# Registers that still miss hold get tck's own branch into the clock mux
# above them, and then their clock leaf's buffers, in the same Vt (stage
# 5_10_leaf_vt), one buffer a round, as long as no endpoint falls under the
# least of its own figure and these margins (ps), in any sign-off mode at
# any corner. The hold margin is the endpoint ECO's. The stage reads its
# figures in sessions that time as sign-off does, with no estimate in them,
# so it keeps 1 ps of setup where the endpoint ECO, which predicts, keeps 3.
TOP_LEAF_VT_HOLD_MARGIN  = 2.0
TOP_LEAF_VT_SETUP_MARGIN = 1.0
TOP_LEAF_VT_ROUNDS       = 4
TOP_LEAF_VT_BRANCHES     = tck
# Endpoints still under 2 ps of hold after 5_10_leaf_vt get slower cells on
# their worst hold paths (stage 5_11_hold_vt): each cell may take its twin
# in the next slower Vt (SLVT to LVT, LVT to TOP_HOLD_VT), which has the
# same outline and pins, as long as no endpoint's setup falls under the
# least of its own figure and these margins (ps). An endpoint whose worst
# setup path starts at a data input keeps 3 ps: flat timing counts the port
# budgets from a reference 1.9 ps after the top's own at SS (top-route-15),
# and 1.1 ps is left for the figures' drift between layouts. The stage and
# those after it load TOP_HOLD_VT's libraries too.
TOP_HOLD_VT               = RVT
TOP_HOLD_SETUP_MARGIN      = 1.0
TOP_HOLD_PORT_SETUP_MARGIN = 3.0
TOP_HOLD_MAX_STEPS         = 8
TOP_ECO_TAG  = $(patsubst %VT,%,$(TOP_ECO_VT))
TOP_ECO_ENV  = ASAP7_USE_VT="$(ASAP7_USE_VT) $(TOP_ECO_VT)"
TOP_ECO_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(TOP_ECO_TAG)_1x_220121a.lef
TOP_ECO_GDS  = $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(TOP_ECO_TAG)_220121a.gds
TOP_HOLD_TAG  = $(patsubst %VT,%,$(TOP_HOLD_VT))
TOP_FINAL_ENV = ASAP7_USE_VT="$(ASAP7_USE_VT) $(TOP_ECO_VT) $(TOP_HOLD_VT)"
TOP_HOLD_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(TOP_HOLD_TAG)_1x_220121a.lef
TOP_HOLD_GDS  = $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(TOP_HOLD_TAG)_220121a.gds
TOP_MACRO_LEFS = build/mgt_slice/mgt_slice.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef $(TOP_ECO_LEFS) $(TOP_HOLD_LEFS)
TOP_MACRO_GDS  = build/mgt_slice/final.gds $(TOP_ECO_GDS) $(TOP_HOLD_GDS)

# Streams a level's final DEF and merges the cells' layouts into it, as the
# ORFS flow does. The .lyt names its LEFs relative to the DEF's folder, and
# build is a link, so the DEF is given by its resolved path. The platform has
# no layout of fakeram_256x64, which stays an empty cell.
# $(1) level, $(2) macro LEFs, $(3) macro layouts
define merge_gds
	@mkdir -p build/$(1)/objects build/$(1)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/objects/final.lyt --lef-files $(CELL_LEFS) $(2) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=$$(readlink -f build/$(1)/final.def) -rd in_files="$(CELL_GDS) $(3)" \
	  -rd seal_file= -rd layer_map= -rd out_file=build/$(1)/final.gds \
	  -rd tech_file=build/$(1)/objects/final.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > build/$(1)/logs/final_gds.log 2>&1 || { tail -n 30 build/$(1)/logs/final_gds.log; exit 1; }
	@grep -h 'ERROR\|WARNING' build/$(1)/logs/final_gds.log || true
endef

# -----------------------------------------------------------------------------
# Input signatures
# -----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates,
# so that a checkout, a copy or a touched script redoes nothing. Every stage
# depends only on its signature beside its outputs, which holds the SHA-256 of
# each input file and make variable of the stage. flow/signature.sh writes it
# on every run, and a stage that succeeds keeps the one that it started from
# as its record (.built).
# The signature is rewritten only when it differs, and is dated no later than
# the outputs when it equals the record and after them otherwise. The
# database of an earlier stage is an input like any other, so a stage redone
# with the same result leaves the later stages alone.
#
# NUM_CORES is left out, so that a run on fewer threads does not redo the
# layout. The recipes of this file, the tools and the platform are not signed.
# After a change to one of them, delete the records of the stages concerned.
SIGNATURE        = bash flow/signature.sh
SIGNED_VARIABLES = FLOW_HOME ASAP7_USE_VT DONT_USE_CELLS
SCAN_VARIABLES   = SCAN_EXCLUDE_INSTANCES SCAN_SYNC_INSTANCES SCAN_PARTITION_CHAINS SCAN_CHAIN_FILE

define newline


endef

# $(1) signature, $(2) outputs, $(3) input files, $(4) make variables,
# $(5) inputs that make brings up to date first
define signature_rule
SIGNATURES += $(1)
$(foreach output,$(2),signature_of.$(output) := $(1)$(newline))
$(1): $(if $(SIGNATURE_ADOPT),,$(5)) FORCE
	+@$$(SIGNATURE) $$@
$(1): private export SIGNATURE_OUTPUTS = $(2)
$(1): private export SIGNATURE_FILES = $(3)
$(1): private export SIGNATURE_PRODUCERS = $$(foreach file,$(3),$$(if $$(signature_of.$$(file)),$$(file)=$$(signature_of.$$(file))))
$(1): private export SIGNATURE_VARIABLES = $$(foreach name,$(4),$$(name)=$$($$(name))$$(newline))
endef

# $(1) signature, $(2) outputs, $(3) input files, $(4) make variables besides
# the common ones
stage_signature = $(eval $(call signature_rule,$(1),$(2),$(3),$(SIGNED_VARIABLES) $(4),$(filter build/%,$(3))))

# Last line of every stage, whose first prerequisite is its signature: the
# inputs that the stage started from become its record.
record_inputs = @mv $(<:.signature=.inputs) $(<:.signature=.built)

.PHONY: FORCE adopt-signatures
FORCE:

# Signs a build made before signatures as it stands, without running any
# stage. A stage with a missing output is left to make.
adopt-signatures:
	$(MAKE) --no-print-directory SIGNATURE_ADOPT=yes $(filter build/mgt_slice/% build/mgt_top/%,$(SIGNATURES))

# -----------------------------------------------------------------------------
# Inputs and outputs
# -----------------------------------------------------------------------------
SLICE_SYNTH  = build/mgt_slice/results/asap7/mgt_slice/base/1_synth.odb
TOP_SYNTH    = build/mgt_top/results/asap7/mgt_top/base/1_2_yosys.v
TOP_SYNTH_DB = build/mgt_top/results/asap7/mgt_top/base/1_synth.odb

SLICE_FINAL = build/mgt_slice/final.odb build/mgt_slice/final.def \
              build/mgt_slice/final.v build/mgt_slice/final.sdc \
              build/mgt_slice/slow.spef build/mgt_slice/fast.spef
TOP_FINAL   = build/mgt_top/final.odb build/mgt_top/final.def \
              build/mgt_top/final.v build/mgt_top/final.sdc \
              build/mgt_top/slow.spef build/mgt_top/fast.spef

SLICE_VIEWS = build/mgt_slice/mgt_slice.lef \
              build/mgt_slice/mgt_slice_slow.lib \
              build/mgt_slice/mgt_slice_typical.lib \
              build/mgt_slice/mgt_slice_fast.lib

# Files that setup.tcl reads, then those of the stages that read constraints.
# At the top, setup.tcl reads the slice's timing views.
SLICE_SETUP   = flow/scripts/setup.tcl
TOP_SETUP     = flow/scripts/setup.tcl $(SLICE_VIEWS)
SLICE_SCRIPTS = $(SLICE_SETUP) flow/scripts/floorplan_util.tcl \
                flow/constraints/mgt_slice.sdc flow/mgt_slice/port_budget.tcl
TOP_SCRIPTS   = $(TOP_SETUP) flow/scripts/floorplan_util.tcl \
                flow/constraints/mgt_top.sdc flow/mgt_top/clock_balance.tcl \
                flow/mgt_top/clock_tree.tcl

BACKEND_SCRIPTS = flow/scripts/report_util.tcl flow/scripts/clock_util.tcl

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-route slice-final
.PHONY: slice-views slice-image
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-final top-image top-image-final
.PHONY: flow-ci flow-clean

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
slice-synth: $(SLICE_SYNTH)
slice-floorplan: build/mgt_slice/2_floorplan.odb
slice-pdn: build/mgt_slice/3_pdn.odb
slice-place: build/mgt_slice/4_place.odb
slice-cts: build/mgt_slice/5_cts.odb
slice-route: build/mgt_slice/5_3_eco.odb
slice-final: $(SLICE_FINAL) build/mgt_slice/final.gds
slice-views: $(SLICE_VIEWS)
slice-image: build/mgt_slice/mgt_slice.png

# ORFS judges its own steps by date, so its synthesis results are removed
# first and the whole synthesis runs again whenever make decides.
$(call stage_signature,build/mgt_slice/1_synth.signature,$(SLICE_SYNTH), \
  $(wildcard rtl/*.sv) flow/mgt_slice/config.mk flow/constraints/mgt_slice.sdc flow/mgt_slice/port_budget.tcl)
$(SLICE_SYNTH): build/mgt_slice/1_synth.signature
	$(ORFS) DESIGN_CONFIG=flow/mgt_slice/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/mgt_slice/config.mk synth
	$(record_inputs)

$(call stage_signature,build/mgt_slice/2_floorplan.signature,build/mgt_slice/2_floorplan.odb, \
  $(SLICE_SYNTH) flow/mgt_slice/floorplan.tcl flow/scan/scan_swap.tcl $(SLICE_SCRIPTS),$(SCAN_VARIABLES))
build/mgt_slice/2_floorplan.odb: build/mgt_slice/2_floorplan.signature
	$(call run_stage,mgt_slice,2_floorplan,flow/mgt_slice/floorplan.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/3_pdn.signature,build/mgt_slice/3_pdn.odb, \
  build/mgt_slice/2_floorplan.odb flow/mgt_slice/pdn.tcl $(SLICE_SETUP))
build/mgt_slice/3_pdn.odb: build/mgt_slice/3_pdn.signature
	$(call run_stage,mgt_slice,3_pdn,flow/mgt_slice/pdn.tcl)
	$(record_inputs)

# Placement stitches the scan chains and writes their file.
$(call stage_signature,build/mgt_slice/4_place.signature,build/mgt_slice/4_place.odb build/mgt_slice/scan_chains.txt, \
  build/mgt_slice/3_pdn.odb flow/scripts/place.tcl flow/scan/scan_stitch.tcl $(SLICE_SCRIPTS),$(SCAN_VARIABLES))
build/mgt_slice/4_place.odb build/mgt_slice/scan_chains.txt &: build/mgt_slice/4_place.signature
	$(call run_stage,mgt_slice,4_place,flow/scripts/place.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/5_0_tree.signature,build/mgt_slice/5_0_tree.odb, \
  build/mgt_slice/4_place.odb flow/scripts/cts.tcl $(SLICE_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_slice/5_0_tree.odb: build/mgt_slice/5_0_tree.signature
	$(call run_stage,mgt_slice,5_0_tree,flow/scripts/cts.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/5_cts.signature,build/mgt_slice/5_cts.odb, \
  build/mgt_slice/5_0_tree.odb flow/scripts/cts_repair.tcl $(SLICE_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_slice/5_cts.odb: build/mgt_slice/5_cts.signature
	$(call run_stage,mgt_slice,5_cts,flow/scripts/cts_repair.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/5_1_grt.signature,build/mgt_slice/5_1_grt.odb, \
  build/mgt_slice/5_cts.odb flow/scripts/grt.tcl $(SLICE_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_slice/5_1_grt.odb: build/mgt_slice/5_1_grt.signature
	$(call run_stage,mgt_slice,5_1_grt,flow/scripts/grt.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/5_2_route.signature,build/mgt_slice/5_2_route.odb, \
  build/mgt_slice/5_1_grt.odb flow/scripts/droute.tcl $(SLICE_SETUP) flow/scripts/floorplan_util.tcl $(BACKEND_SCRIPTS))
build/mgt_slice/5_2_route.odb: build/mgt_slice/5_2_route.signature
	$(call run_stage,mgt_slice,5_2_route,flow/scripts/droute.tcl)
	$(record_inputs)

# Repair on extracted parasitics, and routing of the nets that it changed
$(call stage_signature,build/mgt_slice/5_3_eco.signature,build/mgt_slice/5_3_eco.odb, \
  build/mgt_slice/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/hold_cells.tcl flow/scripts/extract.tcl $(SLICE_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_slice/5_3_eco.odb: build/mgt_slice/5_3_eco.signature
	$(call run_stage,mgt_slice,5_3_eco,flow/scripts/eco.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/final.signature,$(SLICE_FINAL), \
  build/mgt_slice/5_3_eco.odb flow/scripts/final.tcl $(SLICE_SCRIPTS) $(BACKEND_SCRIPTS))
$(SLICE_FINAL) &: build/mgt_slice/final.signature
	$(call run_stage,mgt_slice,final,flow/scripts/final.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/final_gds.signature,build/mgt_slice/final.gds,build/mgt_slice/final.def)
build/mgt_slice/final.gds: build/mgt_slice/final_gds.signature
	$(call merge_gds,mgt_slice,$(ASAP7_DIR)/lef/fakeram_256x64.lef,)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/views.signature,$(SLICE_VIEWS), \
  build/mgt_slice/final.odb build/mgt_slice/slow.spef build/mgt_slice/fast.spef flow/scripts/views.tcl $(SLICE_SCRIPTS))
$(SLICE_VIEWS) &: build/mgt_slice/views.signature
	$(call run_stage,mgt_slice,views_slow,flow/scripts/views.tcl,CORNER=slow)
	$(call run_stage,mgt_slice,views_typical,flow/scripts/views.tcl,CORNER=typical)
	$(call run_stage,mgt_slice,views_fast,flow/scripts/views.tcl,CORNER=fast)
	$(record_inputs)

$(call stage_signature,build/mgt_slice/image.signature,build/mgt_slice/mgt_slice.png, \
  build/mgt_slice/4_place.odb flow/scripts/image.tcl $(SLICE_SETUP) flow/scripts/floorplan_util.tcl)
build/mgt_slice/mgt_slice.png: build/mgt_slice/image.signature
	$(call run_stage,mgt_slice,image,flow/scripts/image.tcl)
	$(record_inputs)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
top-synth: $(TOP_SYNTH)
top-floorplan: build/mgt_top/2_floorplan.odb
top-pdn: build/mgt_top/3_pdn.odb
top-place: build/mgt_top/4_place.odb
top-cts: build/mgt_top/5_cts.odb
top-route: build/mgt_top/5_11_hold_vt.odb
top-final: $(TOP_FINAL) build/mgt_top/final.gds
top-image: build/mgt_top/mgt_top.png
top-image-final: build/mgt_top/mgt_top_final.png

# Yosys reads none of the slice's views, so the netlist is built without
# routing the slice. Only linking it into 1_synth.odb reads the slice's LEF,
# which the floorplan takes from that database.
$(call stage_signature,build/mgt_top/1_synth.signature,$(TOP_SYNTH), \
  $(wildcard rtl/*.sv) flow/mgt_top/config.mk flow/mgt_top/canonicalize.tcl)
$(TOP_SYNTH): build/mgt_top/1_synth.signature
	$(ORFS) DESIGN_CONFIG=flow/mgt_top/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/mgt_top/config.mk $(abspath $@)
	$(record_inputs)

$(call stage_signature,build/mgt_top/1_link.signature,$(TOP_SYNTH_DB), \
  $(TOP_SYNTH) $(SLICE_VIEWS))
$(TOP_SYNTH_DB): build/mgt_top/1_link.signature
	$(ORFS) DESIGN_CONFIG=flow/mgt_top/config.mk synth
	$(record_inputs)

$(call stage_signature,build/mgt_top/2_floorplan.signature,build/mgt_top/2_floorplan.odb, \
  $(TOP_SYNTH_DB) flow/mgt_top/floorplan.tcl flow/scan/scan_swap.tcl $(TOP_SCRIPTS),$(SCAN_VARIABLES))
build/mgt_top/2_floorplan.odb: build/mgt_top/2_floorplan.signature
	$(call run_stage,mgt_top,2_floorplan,flow/mgt_top/floorplan.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_top/3_pdn.signature,build/mgt_top/3_pdn.odb, \
  build/mgt_top/2_floorplan.odb flow/mgt_top/pdn.tcl $(TOP_SETUP))
build/mgt_top/3_pdn.odb: build/mgt_top/3_pdn.signature
	$(call run_stage,mgt_top,3_pdn,flow/mgt_top/pdn.tcl)
	$(record_inputs)

# The top's chains run through the slice's own, read from its chain file.
$(call stage_signature,build/mgt_top/4_place.signature,build/mgt_top/4_place.odb build/mgt_top/scan_chains.txt, \
  build/mgt_top/3_pdn.odb flow/scripts/place.tcl flow/scan/scan_stitch.tcl build/mgt_slice/scan_chains.txt \
  $(TOP_SCRIPTS),$(SCAN_VARIABLES))
build/mgt_top/4_place.odb build/mgt_top/scan_chains.txt &: build/mgt_top/4_place.signature
	$(call run_stage,mgt_top,4_place,flow/scripts/place.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_top/5_0_tree.signature,build/mgt_top/5_0_tree.odb, \
  build/mgt_top/4_place.odb flow/scripts/cts.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_0_tree.odb: build/mgt_top/5_0_tree.signature
	$(call run_stage,mgt_top,5_0_tree,flow/scripts/cts.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_top/5_cts.signature,build/mgt_top/5_cts.odb, \
  build/mgt_top/5_0_tree.odb flow/scripts/cts_repair.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_cts.odb: build/mgt_top/5_cts.signature
	$(call run_stage,mgt_top,5_cts,flow/scripts/cts_repair.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_top/5_1_grt.signature,build/mgt_top/5_1_grt.odb, \
  build/mgt_top/5_cts.odb flow/scripts/grt.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_1_grt.odb: build/mgt_top/5_1_grt.signature
	$(call run_stage,mgt_top,5_1_grt,flow/scripts/grt.tcl)
	$(record_inputs)

$(call stage_signature,build/mgt_top/5_2_route.signature,build/mgt_top/5_2_route.odb, \
  build/mgt_top/5_1_grt.odb flow/scripts/droute.tcl $(TOP_SETUP) flow/scripts/floorplan_util.tcl $(BACKEND_SCRIPTS))
build/mgt_top/5_2_route.odb: build/mgt_top/5_2_route.signature
	$(call run_stage,mgt_top,5_2_route,flow/scripts/droute.tcl)
	$(record_inputs)

# Repair on extracted parasitics, and routing of the nets that it changed
$(call stage_signature,build/mgt_top/5_3_eco.signature,build/mgt_top/5_3_eco.odb, \
  build/mgt_top/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/hold_cells.tcl flow/scripts/extract.tcl flow/mgt_top/clock_eco.tcl \
  flow/mgt_top/eco_util.tcl \
  $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_3_eco.odb: build/mgt_top/5_3_eco.signature
	$(call run_stage,mgt_top,5_3_eco,flow/scripts/eco.tcl)
	$(record_inputs)

# Repair of the sign-off modes' port checks, on the ECO's routed database
$(call stage_signature,build/mgt_top/5_4_modes.signature,build/mgt_top/5_4_modes.odb, \
  build/mgt_top/5_3_eco.odb flow/mgt_top/mode_eco.tcl flow/mgt_top/eco_util.tcl flow/scripts/eco_route.tcl flow/scripts/hold_cells.tcl flow/scripts/extract.tcl \
  $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_4_modes.odb: build/mgt_top/5_4_modes.signature
	$(call run_stage,mgt_top,5_4_modes,flow/mgt_top/mode_eco.tcl)
	$(record_inputs)

# Port registers' clock branches moved to their leaves, on the routed database
$(call stage_signature,build/mgt_top/5_5_port_clock.signature,build/mgt_top/5_5_port_clock.odb, \
  build/mgt_top/5_4_modes.odb flow/mgt_top/port_clock.tcl flow/mgt_top/eco_util.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl \
  $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_5_port_clock.odb: build/mgt_top/5_5_port_clock.signature
	$(call run_stage,mgt_top,5_5_port_clock,flow/mgt_top/port_clock.tcl)
	$(record_inputs)

# Port paths on the port registers' new clock arrivals
$(call stage_signature,build/mgt_top/5_6_port_paths.signature,build/mgt_top/5_6_port_paths.odb, \
  build/mgt_top/5_5_port_clock.odb flow/mgt_top/port_paths.tcl flow/mgt_top/eco_util.tcl flow/scripts/eco_route.tcl flow/scripts/hold_cells.tcl flow/scripts/extract.tcl \
  $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_6_port_paths.odb: build/mgt_top/5_6_port_paths.signature
	$(call run_stage,mgt_top,5_6_port_paths,flow/mgt_top/port_paths.tcl)
	$(record_inputs)

# Last setup and hold misses of the sign-off modes, by cell swaps on the
# routed database
$(call stage_signature,build/mgt_top/5_7_endpoints.signature,build/mgt_top/5_7_endpoints.odb, \
  build/mgt_top/5_6_port_paths.odb flow/mgt_top/endpoint_eco.tcl flow/scripts/eco_route.tcl flow/mgt_top/endpoint_table.tcl \
  flow/scripts/extract.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS))
build/mgt_top/5_7_endpoints.odb: build/mgt_top/5_7_endpoints.signature
	$(call run_stage,mgt_top,5_7_endpoints,flow/mgt_top/endpoint_eco.tcl)
	$(record_inputs)

# Last setup margins by Vt swaps on the routed database: a cell of the same
# outline and pins in TOP_ECO_VT, so that nothing is placed or routed again.
# This stage and those after it load that Vt's libraries besides the flow's.
$(call stage_signature,build/mgt_top/5_8_vt.signature,build/mgt_top/5_8_vt.odb, \
  build/mgt_top/5_7_endpoints.odb flow/mgt_top/endpoint_eco.tcl flow/scripts/eco_route.tcl flow/mgt_top/endpoint_table.tcl \
  flow/scripts/extract.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS), \
  TOP_ECO_VT TOP_VT_SETUP_MARGIN TOP_VT_PORT_SETUP_MARGIN TOP_VT_MAX_STEPS)
build/mgt_top/5_8_vt.odb: build/mgt_top/5_8_vt.signature
	$(call run_stage,mgt_top,5_8_vt,flow/mgt_top/endpoint_eco.tcl,$(TOP_ECO_ENV) ENDPOINT_SWAP=vt \
	  ENDPOINT_INPUT=5_7_endpoints ENDPOINT_OUTPUT=5_8_vt ENDPOINT_TAG=5_8_vt \
	  ENDPOINT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) ENDPOINT_PORT_SETUP_MARGIN=$(TOP_VT_PORT_SETUP_MARGIN) \
	  ENDPOINT_MAX_STEPS=$(TOP_VT_MAX_STEPS))
	$(record_inputs)

# The slices' clock trunk on the top's mean, by Vt swaps of its buffers.
$(call stage_signature,build/mgt_top/5_9_clock_vt.signature,build/mgt_top/5_9_clock_vt.odb, \
  build/mgt_top/5_8_vt.odb flow/mgt_top/slice_clock_vt.tcl flow/mgt_top/endpoint_table.tcl \
  flow/scripts/extract.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS), \
  TOP_ECO_VT TOP_SLICE_CLOCK_LATENCY_SLOW TOP_SLICE_CLOCK_LATENCY_FAST TOP_CLOCK_VT_HOLD_MARGIN \
  TOP_CLOCK_VT_SETUP_MARGIN)
build/mgt_top/5_9_clock_vt.odb: build/mgt_top/5_9_clock_vt.signature
	$(call run_stage,mgt_top,5_9_clock_vt,flow/mgt_top/slice_clock_vt.tcl,$(TOP_ECO_ENV) \
	  SLICE_CLOCK_LATENCY_SLOW=$(TOP_SLICE_CLOCK_LATENCY_SLOW) SLICE_CLOCK_LATENCY_FAST=$(TOP_SLICE_CLOCK_LATENCY_FAST) \
	  CLOCK_VT_HOLD_MARGIN=$(TOP_CLOCK_VT_HOLD_MARGIN) CLOCK_VT_SETUP_MARGIN=$(TOP_CLOCK_VT_SETUP_MARGIN))
	$(record_inputs)

# Hold at registers on a late clock leaf, by Vt swaps of the leaf's buffers.
$(call stage_signature,build/mgt_top/5_10_leaf_vt.signature,build/mgt_top/5_10_leaf_vt.odb, \
  build/mgt_top/5_9_clock_vt.odb flow/mgt_top/leaf_vt.tcl flow/mgt_top/endpoint_table.tcl \
  $(TOP_SCRIPTS) $(BACKEND_SCRIPTS), \
  TOP_ECO_VT TOP_LEAF_VT_HOLD_MARGIN TOP_LEAF_VT_SETUP_MARGIN TOP_LEAF_VT_ROUNDS TOP_LEAF_VT_BRANCHES)
build/mgt_top/5_10_leaf_vt.odb: build/mgt_top/5_10_leaf_vt.signature
	$(call run_stage,mgt_top,5_10_leaf_vt,flow/mgt_top/leaf_vt.tcl,$(TOP_ECO_ENV) \
	  LEAF_VT_HOLD_MARGIN=$(TOP_LEAF_VT_HOLD_MARGIN) LEAF_VT_SETUP_MARGIN=$(TOP_LEAF_VT_SETUP_MARGIN) \
	  LEAF_VT_ROUNDS=$(TOP_LEAF_VT_ROUNDS) LEAF_VT_BRANCHES="$(TOP_LEAF_VT_BRANCHES)")
	$(record_inputs)

# The last hold misses, by slower cells on their paths (endpoint_eco.tcl's
# slow_vt kind): nothing is placed or routed again.
$(call stage_signature,build/mgt_top/5_11_hold_vt.signature,build/mgt_top/5_11_hold_vt.odb, \
  build/mgt_top/5_10_leaf_vt.odb flow/mgt_top/endpoint_eco.tcl flow/scripts/eco_route.tcl flow/mgt_top/endpoint_table.tcl \
  $(TOP_SCRIPTS) $(BACKEND_SCRIPTS), \
  TOP_ECO_VT TOP_HOLD_VT TOP_HOLD_SETUP_MARGIN TOP_HOLD_PORT_SETUP_MARGIN TOP_HOLD_MAX_STEPS)
build/mgt_top/5_11_hold_vt.odb: build/mgt_top/5_11_hold_vt.signature
	$(call run_stage,mgt_top,5_11_hold_vt,flow/mgt_top/endpoint_eco.tcl,$(TOP_FINAL_ENV) ENDPOINT_SWAP=slow_vt \
	  ENDPOINT_INPUT=5_10_leaf_vt ENDPOINT_OUTPUT=5_11_hold_vt ENDPOINT_TAG=5_11_hold_vt \
	  ENDPOINT_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) ENDPOINT_PORT_SETUP_MARGIN=$(TOP_HOLD_PORT_SETUP_MARGIN) \
	  ENDPOINT_MAX_STEPS=$(TOP_HOLD_MAX_STEPS))
	$(record_inputs)

$(call stage_signature,build/mgt_top/final.signature,$(TOP_FINAL), \
  build/mgt_top/5_11_hold_vt.odb flow/mgt_top/final.tcl $(TOP_SCRIPTS) $(BACKEND_SCRIPTS),TOP_ECO_VT TOP_HOLD_VT)
$(TOP_FINAL) &: build/mgt_top/final.signature
	$(call run_stage,mgt_top,final,flow/mgt_top/final.tcl,$(TOP_FINAL_ENV))
	$(record_inputs)

$(call stage_signature,build/mgt_top/final_gds.signature,build/mgt_top/final.gds, \
  build/mgt_top/final.def build/mgt_slice/final.gds build/mgt_slice/mgt_slice.lef,TOP_ECO_VT TOP_HOLD_VT)
build/mgt_top/final.gds: build/mgt_top/final_gds.signature
	$(call merge_gds,mgt_top,$(TOP_MACRO_LEFS),$(TOP_MACRO_GDS))
	$(record_inputs)

$(call stage_signature,build/mgt_top/image.signature,build/mgt_top/mgt_top.png, \
  build/mgt_top/4_place.odb flow/scripts/image.tcl $(TOP_SETUP) flow/scripts/floorplan_util.tcl)
build/mgt_top/mgt_top.png: build/mgt_top/image.signature
	$(call run_stage,mgt_top,image,flow/scripts/image.tcl)
	$(record_inputs)

# Picture of the routed top
$(call stage_signature,build/mgt_top/image_final.signature,build/mgt_top/mgt_top_final.png, \
  build/mgt_top/final.odb flow/scripts/image.tcl $(TOP_SETUP) flow/scripts/floorplan_util.tcl)
build/mgt_top/mgt_top_final.png: build/mgt_top/image_final.signature
	$(call run_stage,mgt_top,image_final,flow/scripts/image.tcl,$(TOP_FINAL_ENV) IMAGE_STAGE=final)
	$(record_inputs)

# Probe of the slices' clock trunk layers (run top-grt-1). No stage reads
# its results: it prints the trunk nets' routed layers and extracted load,
# and their layers and the slices' clock pin arrivals after a global route
# of the tree stage's database with the clock on the flow's M4-M7 and on
# M4-M5.
.PHONY: top-probe-trunk-layers
top-probe-trunk-layers: build/mgt_top/5_cts.odb build/mgt_top/5_9_clock_vt.odb
	$(call run_stage,mgt_top,probe_trunk_routed,flow/mgt_top/trunk_layers_probe.tcl, \
	  $(TOP_ECO_ENV) PROBE=routed PROBE_OUT=build/mgt_top/probes)
	$(call run_stage,mgt_top,probe_trunk_M4-M7,flow/mgt_top/trunk_layers_probe.tcl, \
	  PROBE=global CLOCK_LAYERS=M4-M7 PROBE_OUT=build/mgt_top/probes/M4-M7)
	$(call run_stage,mgt_top,probe_trunk_M4-M5,flow/mgt_top/trunk_layers_probe.tcl, \
	  PROBE=global CLOCK_LAYERS=M4-M5 PROBE_OUT=build/mgt_top/probes/M4-M5)

# Probe of the slower-Vt hold swaps (stage 5_11_hold_vt's script) on the
# routed top, for the update skid buffer's second_data registers alone. No
# stage reads its results. It reads 5_2_route.odb without making it, so that
# it can run beside a build that has got that far, and extracts its own copy.
.PHONY: top-probe-hold-vt
top-probe-hold-vt:
	@test -f build/mgt_top/5_2_route.odb || { echo "top-probe-hold-vt: no build/mgt_top/5_2_route.odb"; exit 1; }
	@mkdir -p build/mgt_top/reports build/mgt_top/logs
	cp build/mgt_top/5_2_route.odb build/mgt_top/probe_route.odb
	LEVEL=mgt_top EXTRACT_DB=build/mgt_top/probe_route.odb EXTRACT_SPEF=build/mgt_top/reports/probe_route.spef \
	  openroad -no_init -no_splash -exit -threads 1 flow/scripts/extract.tcl > build/mgt_top/logs/probe_route_extract.log 2>&1
	$(call run_stage,mgt_top,probe_hold_vt,flow/mgt_top/endpoint_eco.tcl,$(TOP_FINAL_ENV) ENDPOINT_SWAP=slow_vt \
	  ENDPOINT_INPUT=probe_route ENDPOINT_OUTPUT=probe_hold_vt ENDPOINT_TAG=probe_hold_vt \
	  ENDPOINT_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) ENDPOINT_PORT_SETUP_MARGIN=$(TOP_HOLD_PORT_SETUP_MARGIN) \
	  ENDPOINT_MAX_STEPS=$(TOP_HOLD_MAX_STEPS) ENDPOINT_ONLY='u_update_skid.second_data*')

# -----------------------------------------------------------------------------
# CI and cleaning
# -----------------------------------------------------------------------------
flow-ci: slice-place

flow-clean:
	rm -rf build/mgt_slice build/mgt_top
