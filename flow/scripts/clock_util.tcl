# =============================================================================
# clock_util.tcl
# Clock-tree helpers shared by the tree and repair stages
# =============================================================================

# Gives a clock pin (STA) a BUFx12 of its own at x y (dbu), on the net that
# it is on now.
proc buffer_clock_pin {pin x y name} {
  global tag
  insert_buffer \
    -buffer_cell BUFx12_ASAP7_75t_$tag \
    -load_pins   $pin \
    -location    [list [um $x] [um $y]] \
    -buffer_name ${name}_clkbuf \
    -net_name    ${name}_clknet
}

# Location of the instance or port that drives a net, in dbu.
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
