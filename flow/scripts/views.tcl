# =============================================================================
# views.tcl
# Abstract LEF and Liberty of the placed slice
# =============================================================================

# One corner a session, named by CORNER. With both corners loaded, the fast
# view would get the slow clock-to-output and hide hold misses at the top.
source flow/scripts/setup.tcl

read_db $build/4_place.odb
read_constraints model
set_parasitics
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $build/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

puts "STAGE $level views $corner [expr {[clock seconds] - $stage_start}] s"
