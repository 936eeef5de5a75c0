# =============================================================================
# views.tcl
# Abstract LEF and Liberty of the routed slice
# =============================================================================

# One corner a session, named by CORNER. With both corners loaded, the fast
# view would get the slow clock-to-output and hide hold misses at the top.
source flow/scripts/setup.tcl

read_db $build/final.odb

# The typical corner has no extraction of its own. ASAP7 has one set of
# extraction rules, so it reads the slow corner's file, which is the same.
set corner [lindex $corners 0]
array set extraction {slow slow typical slow fast fast}
set parasitics $build/$extraction($corner).spef

# The SDC measures the registers' mean clock arrival, so the parasitics are
# read ahead of it, and again after it for the loads that it sets.
read_spef $parasitics
set ::clock_tree_built 1
read_constraints model
read_spef $parasitics

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $build/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

foreach clock [all_clocks] {
  puts [format "STAGE %s views %s %s mean clock arrival %.1f ps" $level $corner \
    [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts "STAGE $level views $corner [expr {[clock seconds] - $stage_start}] s"
