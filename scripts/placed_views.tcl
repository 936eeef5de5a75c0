# =============================================================================
# placed_views.tcl
# Netlist and estimated parasitics of a placed database
# =============================================================================

# Stands in for the final netlist and SPEF until routing exists.

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "placed_views: netlist of $::env(DATABASE) in $::env(NETLIST)"

if {![info exists ::env(SPEF)]} {
  exit
}

# Estimated parasitics
# The kit has one set of wire rules, so the estimate serves both corners.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "placed_views: parasitics estimated from placement in $::env(SPEF)"
