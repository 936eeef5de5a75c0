# =============================================================================
# cts.tcl
# Clock tree and its balancing
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/clock_util.tcl

read_db $build/4_place.odb
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to
# M6, and M5 has about 19.
set_wire_rc -clock -layer M5

file mkdir $build/reports
set report $build/reports/5_0_tree_timing.txt
file delete $report

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which would clock the
# SRAMs well ahead of the registers. Their clock pins leave the net here and
# join the register tree once it is built.
set sram_clocks {}
if {$level eq "mgt_slice"} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set pin [$inst findITerm clk]
      lappend sram_clocks $pin
      $pin disconnect
    }
  }
}

# -----------------------------------------------------------------------------
# Top clock root and slices
# -----------------------------------------------------------------------------
# At the top the core clock mux moves to the core_clk pin, and the slices
# leave the clock net until their own tree is built (flow/mgt_top/clock_tree.tcl).
if {$level eq "mgt_top"} {
  source flow/mgt_top/clock_balance.tcl
  source flow/mgt_top/clock_tree.tcl
  set clock_mux   [place_clock_root]
  set slice_pins  [detach_slice_clocks]
  ungate_lockup_latches
  set gate_mux    [split_gate_clocks $clock_mux]
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The wrappers' ICGx1 drives the long wire to the root of its branch with a
# slew of over 100 ps at SS, and the tree then pads the free branches with
# delay buffers to match. Each clock gate is sized up to ICGx3 first.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_$tag]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_$tag"} {
    $inst swapMaster $gate_master
  }
}

# -----------------------------------------------------------------------------
# Lockup latches at ports
# -----------------------------------------------------------------------------
# A lockup latch that drives a scan_out pin launches on the falling edge and
# lies next to the pin, so its output gets half a cycle and its clock arrives
# over a long wire at the leaf level of its branch. Its clock pin leaves the
# net here and is fed from the top of the branch after the tree is built.
set port_latches {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || ![llength [$output getBTerms]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lappend port_latches [list $pin [$pin getNet]]
  $pin disconnect
}

# -----------------------------------------------------------------------------
# Output buffers
# -----------------------------------------------------------------------------
# Placement buffers every port before the scan script runs, and the script
# then connects each chain's last lockup latch straight to its scan_out pin.
# An output that is not driven by a buffer gets one next to its pin.
set core  [$block getCoreArea]
set index 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.54])}]
  insert_buffer \
    -buffer_cell BUFx4_ASAP7_75t_$tag \
    -net         [sta::find_net [[$port getNet] getName]] \
    -location    [list [um $x] [um $y]] \
    -buffer_name output_buffer_$index \
    -net_name    output_net_$index
  puts "output [$port getName] buffered"
  incr index
}

# At the top, placement left some port buffers far from their pins: in
# top-route-5 copy1_data[127] was driven by a BUFx2 137 um away, and four
# outputs missed the 320 ps slew limit at SS. Every port's own buffer moves
# next to its pin, and output buffers become BUFx4 for the 10 fF load. The
# clock ports get their root buffers with the tree.
if {$level eq "mgt_top"} {
  set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tag]
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND CLOCK}
          || [$port getName] in {core_clk ring_clk tck}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      continue
    }
    if {[$port getIoType] eq "OUTPUT" && [[$buffer getMaster] getName] ne [$output_master getName]} {
      $buffer swapMaster $output_master
    }
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.54])}]
    $buffer setLocation $x $y
    incr moved
  }
  puts "port buffers: $moved moved next to their pins"
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
repair_clock_inverters

# At the top the builder's latency balancing walks from tck through the
# clock muxes into the core tree and from the clock gates into their
# branches, and padded the register tree by several hundred ps (run
# top-cts-3). The top's balancing is done by the project's own steps below.
set cts_options {}
if {$level eq "mgt_top"} {
  set cts_options -no_insertion_delay
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$tag \
  -buf_list [list BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag] \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cts_options

# Top: the slices' own tree
if {$level eq "mgt_top"} {
  unbuffer_clock_pin core_clk
  build_slice_tree $slice_pins [[$clock_mux findITerm Y] getNet] BUFx12_ASAP7_75t_$tag
  slice_lockup_latches
}

# -----------------------------------------------------------------------------
# SRAMs on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own next to its clock pin, driven from the
# net above the leaf buffer nearest to that pin. It then sits at the leaf
# level of the register tree, and its 25 fF pin stays off the registers'
# leaf nets.
if {$level eq "mgt_slice"} {
  set leaves {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      foreach sink [$output getITerms] {
        if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }

  set index 0
  foreach pin $sram_clocks {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance inf
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $leaf
      }
    }
    $pin connect [[$nearest findITerm A] getNet]
    buffer_clock_pin [get_pins [[$pin getInst] getName]/clk] $x $y sram_$index
    puts [format "SRAM %s clock from the parent of %s, %.1f um away" \
      [[$pin getInst] getName] [$nearest getName] [um $distance]]
    incr index
  }
}

# -----------------------------------------------------------------------------
# Lockup latches on the branch tops
# -----------------------------------------------------------------------------
# The net that the latch was on now drives the root buffer of its branch.
# One buffer next to that net's driver and one halfway to the latch keep the
# long wire's slew down.
foreach entry $port_latches {
  lassign $entry pin net
  $pin connect $net
  set name [[$pin getInst] getName]
  lassign [driver_location $net] driver_x driver_y
  lassign [[$pin getInst] getLocation] latch_x latch_y
  buffer_clock_pin [get_pins $name/CLK] $driver_x $driver_y ${name}_root
  buffer_clock_pin [get_pins $name/CLK] [expr {($driver_x + $latch_x) / 2}] \
    [expr {($driver_y + $latch_y) / 2}] ${name}_half
  puts "lockup latch $name clocked from the top of [$net getName]"
}

# -----------------------------------------------------------------------------
# Far sinks
# -----------------------------------------------------------------------------
# A register whose clock pin still sees over 45 ps of slew at SS gets a
# buffer of its own halfway along the wire from its driver.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
#
# A hardened block's clock pin is left out, since the slices have a tree of
# their own. Counted from the block's origin, the halfway point of top-route-5
# fell inside the odd slices, whose buffers were legalised into the channels
# halfway down, and their clock wires ran down and back.
set far_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > 45} {
    lappend far_sinks $pin
  }
}
set index 0
foreach pin $far_sinks {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [driver_location [$iterm getNet]] driver_x driver_y
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  set leaf [[$iterm getNet] getFirstOutput]
  buffer_clock_pin $pin [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}] far_$index
  puts "far sink [get_full_name $pin] buffered"
  incr index

  # At the top the far buffer stands beside the leaf buffer, on the leaf's
  # input net, rather than after it: one stage later, the far registers of
  # top-route-5 were clocked up to 160 ps after the mean, among them the copy
  # buses' port registers.
  if {$level eq "mgt_top" && $leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    set parent [[[$leaf getInst] findITerm A] getNet]
    set far [[sta::sta_to_db_pin $pin] getNet]
    set far_buffer [[$far getFirstOutput] getInst]
    if {$parent ne "NULL"} {
      [$far_buffer findITerm A] disconnect
      [$far_buffer findITerm A] connect $parent
    }
  }
}

# -----------------------------------------------------------------------------
# Top alignment
# -----------------------------------------------------------------------------
# The gated and free registers are aligned, then each group of registers is
# balanced, then the slices' registers and the top's are put on one mean at
# their roots, and tck follows in shift. The slices' mean insertion delay at
# SS is that of their view (run slice-final-2).
if {$level eq "mgt_top"} {
  align_gate_tree $clock_mux $gate_mux BUFx12_ASAP7_75t_$tag
  balance_clusters BUFx12_ASAP7_75t_$tag
  align_trees $clock_mux $gate_mux 238.5 0 BUFx12_ASAP7_75t_$tag
  align_test_clock BUFx12_ASAP7_75t_$tag
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, which the
# SDC measures when it is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_arrivals cts_tree $report
report_corner_slacks cts_tree $report

write_stage 5_0_tree
