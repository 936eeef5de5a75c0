# =============================================================================
# make_databases.tcl
# Top databases with a cut and a merged clock tree
# =============================================================================

# Run by openroad from the project root with TOP_DATABASE and OUT set.

read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]

# tck cut from its tree
set tck [$block findBTerm tck]
set tck_net [$tck getNet]
$tck disconnect
write_db $::env(OUT)/tck_cut.odb
$tck connect $tck_net

# ring_clk on the core_clk tree
set core_net [[$block findBTerm core_clk] getNet]
[$block findBTerm ring_clk] connect $core_net
write_db $::env(OUT)/merged_trees.odb
