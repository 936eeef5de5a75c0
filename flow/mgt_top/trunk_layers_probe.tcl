# =============================================================================
# trunk_layers_probe.tcl
# Probe: the layers of the slices' clock trunk, routed and globally routed
# =============================================================================

# No stage reads this script and it writes no database of the flow; make
# top-probe-trunk-layers runs it (run top-grt-1).
#
# PROBE=routed reads the routed database of stage 5_9_clock_vt and its
# extraction, and prints, for every net of the slices' clock trunk
# (slice_clock_*), its extracted wire and pin capacitance at SS and its
# routed length on each layer.
#
# PROBE=global reads the tree stage's database (5_cts), routes it globally
# with the clock nets held to CLOCK_LAYERS (the flow gives M4-M7), and
# prints for every trunk net its global-route length on each layer, the
# congestion result, and the slices' clock pin arrivals and the top's mean
# on global-route parasitics at SS and FF (func).
#
# Settings, from the environment: PROBE, CLOCK_LAYERS (PROBE=global),
# PROBE_OUT (a folder for the congestion report).

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl

set probe $::env(PROBE)
set out $::env(PROBE_OUT)
file mkdir $out

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match slice_clock_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    error "trunk probe: no slice_clock_* net"
  }
  return [lsort $nets]
}

switch $probe {
  routed {
    set spef $build/reports/5_9_clock_vt.spef
    read_db $build/5_9_clock_vt.odb
    set_parasitics
    read_spef -corner slow $spef
    set ::clock_tree_built 1
    read_constraints func
    read_spef -corner slow $spef
    foreach net [trunk_nets] {
      report_net -corner slow $net
    }
    report_wire_length -net [trunk_nets] -detailed_route -verbose
  }
  global {
    read_db $build/5_cts.odb
    set_parasitics
    set ::clock_tree_built 1
    read_constraints func
    set_thread_count $::env(NUM_CORES)
    set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment M2-M7 0.25
    pin_access
    if {[catch {global_route -congestion_report_file $out/congestion.rpt -verbose} message]} {
      error "trunk probe: global routing left overflow ($message)"
    }
    puts "PROBE global route with clock layers $::env(CLOCK_LAYERS): overflow 0"
    estimate_parasitics -global_routing
    foreach net [trunk_nets] {
      report_net -corner slow $net
    }
    report_wire_length -net [trunk_nets] -global_route -verbose

    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend slices [$inst getName]
      }
    }
    set slices [lsort $slices]
    lassign [::clock_arrival::measure core_clk] name pins means
    foreach corner $corners {
      set arrivals {}
      foreach slice $slices {
        set vertex [lindex [[sta::find_pin $slice/clk] vertices] 0]
        lappend arrivals [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner] * 1e12}]
      }
      puts [format "PROBE %s top mean %.1f ps, slice pins %s ps, %.1f ps apart" $corner \
        [expr {[dict get $means $corner] * 1e12}] [lmap a $arrivals {format %.1f $a}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
  }
  default {
    error "trunk probe: PROBE is '$probe', not routed or global"
  }
}
