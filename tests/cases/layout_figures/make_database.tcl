# =============================================================================
# make_database.tcl
# Unplaced database of the unbalanced stand-in slice
# =============================================================================

# Run by openroad from the project root with DATABASE set.

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog tests/cases/layout_figures/mgt_slice_unbalanced.v
link_design mgt_slice

initialize_floorplan -die_area {0 0 10 10} -core_area {1 1 9 9} -site asap7sc7p5t

# Every cell at the core's corner is enough for wire estimates.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation 1000 1080
  $inst setPlacementStatus PLACED
}
write_db $::env(DATABASE)
