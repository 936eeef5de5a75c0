# =============================================================================
# canonicalize.tcl
# Slice black boxes without parameters
# =============================================================================

# slang hands the mgt_slice black box the slice's local parameters and
# genvars, and OpenSTA cannot read a parameter on an instance of the hardened
# slice. They are removed here, after elaboration.
set slices [tee -q -s result.string dump $::env(DESIGN_NAME)/t:mgt_slice]
set names  {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $slices] {
  lappend names $name
}

foreach name [lsort -unique $names] {
  setparam -unset $name t:mgt_slice
}
