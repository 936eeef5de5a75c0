# =============================================================================
# clock_tree.tcl
# Top clock root, slice distribution and alignment with the register tree
# =============================================================================

# Sourced by cts.tcl at the top. The stock tree builder put the core clock
# mux where placement left it, in the west region 420 um from the core_clk
# pin, and built one tree for the registers, the clock gates and the slices,
# padded to the slices' insertion delay (runs top-cts-1 to top-cts-3: about
# 900 ps at SS). Here the mux moves to the pin, the slices get a balanced
# tree of their own along the north band, and the register tree that the
# builder makes without them is delayed at its root until the registers
# inside the slices and those of the top arrive together.

# Cell driving a net, or "" for a port.
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# -----------------------------------------------------------------------------
# Clock root
# -----------------------------------------------------------------------------
# The core clock mux and the gate that brings tck to it move next to the
# core_clk pin, so that the functional clock enters the tree where it enters
# the die. tck and test_mode, which come from the west edge, then take the
# long wire: test_mode is static, and tck clocks only shift.
proc place_clock_root {} {
  set block [ord::get_db_block]
  set mux   [net_driver [$block findNet core_clock]]
  set box   [[$block findBTerm core_clk] getBBox]
  set core  [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$core yMax] - [ord::microns_to_dbu 2.16]}]

  set moved [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    # A gate whose only load is the mux moves with it.
    if {$driver ne "" && [llength [$net getITerms]] == 2 && ![$driver isBlock]} {
      lappend moved $driver
    }
  }
  # The AO21x1 took 114 ps at SS to drive the tree's root (run top-cts-4).
  set master [[ord::get_db] findMaster [string map {AO21x1 AO21x2} [[$mux getMaster] getName]]]
  if {$master ne "NULL"} {
    $mux swapMaster $master
  }
  set step 0
  foreach inst $moved {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step * [ord::microns_to_dbu 1.08]}] $y
    puts "clock root: [$inst getName] ([[$inst getMaster] getName]) moved to the core_clk pin"
    incr step
  }
  return $mux
}

# -----------------------------------------------------------------------------
# Slices off the register tree
# -----------------------------------------------------------------------------
# Returns the slices' clock pins (odb), which leave the net until their own
# tree is built.
proc detach_slice_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      set pin [$inst findITerm clk]
      lappend pins $pin
      $pin disconnect
    }
  }
  return [lsort -command compare_pin_x $pins]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_pin_x {a b} {
  return [expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}]
}

# -----------------------------------------------------------------------------
# Slice tree
# -----------------------------------------------------------------------------
# A binary tree along the north band over the slices' clock pins, which stand
# one slice pitch apart on the slices' north edges: a root buffer at their
# centre, a repeater halfway to each quarter point, then buffers at the
# quarter and eighth points, each eighth-point buffer driving a leaf buffer
# above each of two slice pins. Every branch has the same buffers and the
# same wire lengths, and each slice pin shares its net only with its own
# lockup latches. The tree hangs on the mux output beside the register
# tree's root.
proc add_clock_buffer {name cell x y input_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc build_slice_tree {pins root_net cell} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set xs {}
  foreach pin $pins {
    lappend xs [lindex [pin_centre $pin] 0]
  }
  set count [llength $pins]
  if {$count != 8} {
    error "clock_tree.tcl: the slice tree is drawn for 8 slices, found $count"
  }
  set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / 7.0}]
  set centre [expr {([lindex $xs end] + [lindex $xs 0]) / 2.0}]
  set y [expr {[lindex [pin_centre [lindex $pins 0]] 1] + [ord::microns_to_dbu 6.48]}]

  set root [add_clock_buffer slice_clock_root $cell $centre $y $root_net]
  foreach side {-1 1} tag {west east} {
    set middle [add_clock_buffer slice_clock_${tag}_mid $cell \
      [expr {$centre + $side * $pitch}] $y $root]
    set quarter [add_clock_buffer slice_clock_${tag}_quarter $cell \
      [expr {$centre + $side * 2 * $pitch}] $y $middle]
    foreach inner {-1 1} part {a b} {
      set eighth_x [expr {$centre + $side * 2 * $pitch + $inner * $pitch}]
      set eighth [add_clock_buffer slice_clock_${tag}_$part $cell $eighth_x $y $quarter]
      foreach pin $pins {
        set pin_x [lindex [pin_centre $pin] 0]
        if {abs($pin_x - $eighth_x) < 0.75 * $pitch} {
          set slice [[$pin getInst] getName]
          set leaf [add_clock_buffer slice_clock_leaf_$slice $cell $pin_x $y $eighth]
          $pin connect $leaf
          puts [format "slice tree: %s from %s" $slice [$leaf getName]]
        }
      }
    }
  }
  foreach pin $pins {
    if {[$pin getNet] eq "NULL"} {
      error "clock_tree.tcl: [[$pin getInst] getName]/clk was left off the slice tree"
    }
  }
}

# -----------------------------------------------------------------------------
# Lockup latches at the slices' scan inputs
# -----------------------------------------------------------------------------
# Each slice's scan inputs are driven by lockup latches 10 um from its clock
# pin. On the register tree they were clocked up to 250 ps after the flops
# that feed them, so they were open when the data came and did not hold it
# (run top-route-3: the flop's data ran through u_slice7's scan_lockup_29_30
# in under one cycle, -153.2 ps at SS). A lockup latch must close before its
# data changes, so each one is clocked from the net that drives its slice's
# clock pin, which arrives ahead of the top's registers.
proc slice_lockup_latches {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set slice ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] \
            && [string match scan_in* [[$iterm getMTerm] getName]]} {
        set slice [$iterm getInst]
      }
    }
    if {$slice eq ""} {
      continue
    }
    set clock [[$slice findITerm clk] getNet]
    if {$clock eq "NULL"} {
      error "clock_tree.tcl: [$slice getName]/clk has no net for lockup latch [$inst getName]"
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
    incr count
  }
  if {$count == 0} {
    error "clock_tree.tcl: no lockup latch drives a slice's scan input"
  }
  puts "slice tree: $count lockup latches clocked from their slice's clock net"
  return $count
}

# -----------------------------------------------------------------------------
# Clock-gate tree
# -----------------------------------------------------------------------------
# The copy buffers' registers sit behind 32 clock gates, each with a branch
# of its own, and arrived up to 250 ps after the free registers when the
# gates were sinks of the register tree (run top-cts-4). The tree builder
# takes any buffer on the clock net for a sink, so the gates get a copy of
# the mux instead, with the same inputs, as the root of a tree of their own.
# The two trees are aligned at their roots after the builder has run.
proc split_gate_clocks {mux} {
  set block    [ord::get_db_block]
  set root_net [[$mux findITerm Y] getNet]
  set gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    }
  }

  set copy   [odb::dbInst_create $block [$mux getMaster] gate_clock_mux]
  set output [odb::dbNet_create $block gate_clock]
  $output setSigType CLOCK
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm Y] connect $output
  lassign [$mux getLocation] x y
  $copy setLocation $x [expr {$y - 1080}]
  $copy setPlacementStatus PLACED

  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $output
  }
  puts "clock root: [llength $gates] clock gates moved to a copy of the mux"
  return $copy
}

# Mean arrival at SS of the registers below the clock gates, and of the
# others, in ps.
proc gated_and_free_arrivals {} {
  set gated {}
  array set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated {*}[registers_below $inst GCLK seen]
    }
  }
  mean_clock_arrival core_clk slow
  lassign [::clock_arrival::measure core_clk] name pins means
  set all [dict size $pins]
  set mean [sta::time_sta_ui [dict get $means slow]]
  set gated_mean [mean_arrival $gated slow]
  set count [llength $gated]
  set free_mean [expr {($mean * $all - $gated_mean * $count) / ($all - $count)}]
  return [list $gated_mean $free_mean]
}

# Buffers in series at the root of the early tree
proc align_gate_tree {mux gate_mux cell} {
  lassign [$mux getLocation] x y
  for {set round 1} {$round <= 3} {incr round} {
    set_propagated_clock [all_clocks]
    clock_parasitics
    lassign [gated_and_free_arrivals] gated free
    puts [format "clock gates: round %d, gated registers %.1f ps, free registers %.1f ps at SS" \
      $round $gated $free]
    set gap [expr {$free - $gated}]
    if {abs($gap) < 15} {
      break
    }
    set count [expr {max(1, int(abs($gap) / 23.0))}]
    if {$gap > 0} {
      delay_loads [root_loads [[$gate_mux findITerm Y] getNet]] $count $cell $x $y gate_align_${round}
      set side "clock gates"
    } else {
      delay_loads [root_loads [[$mux findITerm Y] getNet]] $count $cell $x $y gate_align_${round}
      set side "free registers"
    }
    puts "clock gates: $count buffers ahead of the $side"
  }
}

# -----------------------------------------------------------------------------
# Alignment
# -----------------------------------------------------------------------------
# The slices' registers arrive at their clock pin's arrival plus the slices'
# mean insertion delay. They are set lag ps behind the top's registers, since
# paths out of a slice end in a top register just past its pins, while the
# paths into a slice cross a band. Whichever side is early gets buffers in
# series at its root, next to the mux: the register tree below all the
# builder's root buffers, or the slice tree below its root buffer.
proc slice_pin_arrival {corner} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend times [core_arrival [$inst getName]/clk $corner]
    }
  }
  return [expr {[::tcl::mathop::+ 0 {*}$times] / [llength $times]}]
}

# Input pins on a root net, less the slice tree's root
proc root_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ne "slice_clock_root"} {
      lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# count buffers in series ahead of loads, next to the instance at x y. Each
# new buffer goes between the loads and the buffer before it.
proc delay_loads {loads count cell x y prefix} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer \
      -buffer_cell $cell \
      -load_pins   $loads \
      -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 540}]]] \
      -buffer_name ${prefix}_${index}_clkbuf \
      -net_name    ${prefix}_${index}_clknet
  }
}

proc align_trees {mux gate_mux slice_insertion lag cell} {
  lassign [$mux getLocation] x y
  for {set round 1} {$round <= 3} {incr round} {
    set_propagated_clock [all_clocks]
    clock_parasitics
    # The first reading after the odb edits above comes back stale.
    mean_clock_arrival core_clk slow
    set registers [mean_clock_arrival core_clk slow]
    set slices [expr {[slice_pin_arrival slow] + $slice_insertion - $lag}]
    set gap [expr {$slices - $registers}]
    puts [format "clock align: round %d, top registers %.1f ps, slice registers less lag %.1f ps at SS" \
      $round $registers $slices]
    if {abs($gap) < 15} {
      break
    }
    # About 23 ps a BUFx12 at SS with a short wire; the rounds correct it.
    set count [expr {max(1, int(abs($gap) / 23.0))}]
    if {$gap > 0} {
      delay_loads [root_loads [[$mux findITerm Y] getNet]] $count $cell $x $y align_${round}
      delay_loads [root_loads [[$gate_mux findITerm Y] getNet]] $count $cell $x $y align_gate_${round}
      set side registers
    } else {
      delay_loads [get_pins slice_clock_root/A] $count $cell $x $y slice_align_${round}
      set side slices
    }
    puts "clock align: $count buffers ahead of the $side"
  }
}

# -----------------------------------------------------------------------------
# Test clock
# -----------------------------------------------------------------------------
# In shift, tck clocks every register: the TAP's directly, the core's and
# the ring node's through their clock muxes. As the tree builder left it,
# tck reached the TAP's registers at 0.27 ns at SS and the core's at 1.31 ns,
# with the ring node's between them, and shift missed hold by 873 ps on the
# TAP's paths into the register file and by 368 ps at the ring outputs,
# which count from the mean arrival (whole sign-off run of top-route-4).
# The gates that bring tck to the muxes therefore move to a buffer of their
# own at the root of the tck tree, and buffers in series go ahead of the
# TAP's tree and of the ring mux's tck input until the three groups of
# registers arrive together. In functional use the muxes do not pass tck,
# and the TAP's port budgets follow its registers' own mean arrival.

# Mean tck arrival at SS, in ps, of the top's registers that tck reaches
# through the core muxes, through the ring mux, and directly.
proc test_clock_arrivals {} {
  mean_clock_arrival tck slow
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach group {core ring tap} {
    set sum($group)   0.0
    set count($group) 0
  }
  dict for {pin corners} [dict get $all tck] {
    if {![dict exists $corners slow]} {
      continue
    }
    if {[dict exists $all core_clk $pin]} {
      set group core
    } elseif {[dict exists $all ring_clk $pin]} {
      set group ring
    } else {
      set group tap
    }
    set sum($group) [expr {$sum($group) + [dict get $corners slow]}]
    incr count($group)
  }
  set result {}
  foreach group {core ring tap} {
    if {$count($group) == 0} {
      error "clock_tree.tcl: tck reaches no $group register"
    }
    lappend result [sta::time_sta_ui [expr {$sum($group) / $count($group)}]]
  }
  return $result
}

# Input pins of the gates on the tck tree, other than buffers, registers
# and the inverter of the TAP's falling-edge registers: the gates that bring
# tck to the clock muxes.
proc test_clock_gates {} {
  set gates {}
  set pending [list [[[ord::get_db_block] findBTerm tck] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![$inst isBlock] && ![regexp {^(DFF|SDF|DLL|DHL|ASYNC|INV|ICG)} $master]} {
        lappend gates $iterm
      }
    }
  }
  return $gates
}

proc align_test_clock {cell} {
  set block [ord::get_db_block]

  # The root: the net after the tck pin's buffer
  set port_net [[$block findBTerm tck] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "clock_tree.tcl: the tck pin does not drive one buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]
  set tree_loads [root_loads $root]

  # The mux gates on a buffer of their own on the root, at their centre
  set gates [test_clock_gates]
  if {![llength $gates]} {
    error "clock_tree.tcl: no gate brings tck to the clock muxes"
  }
  set x 0
  set y 0
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    set x [expr {$x + $gate_x}]
    set y [expr {$y + $gate_y}]
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
  set mux_net [add_clock_buffer test_clock_mux_root $cell $x $y $root]
  foreach iterm $gates {
    puts "test clock: [[$iterm getInst] getName] moved to the root of the tck tree"
    $iterm disconnect
    $iterm connect $mux_net
  }

  # The ring mux's tck input: the pin of the ring mux whose net is driven
  # by one of the gates above
  set ring_mux [net_driver [$block findNet ring_clock]]
  set ring_pin ""
  foreach iterm [$ring_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    foreach gate $gates {
      if {$driver eq [$gate getInst]} {
        set ring_pin [get_pins [$ring_mux getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {$ring_pin eq ""} {
    error "clock_tree.tcl: the ring mux's tck input was not found"
  }
  lassign [$ring_mux getLocation] ring_x ring_y
  lassign [$port_buffer getLocation] tap_x tap_y

  for {set round 1} {$round <= 4} {incr round} {
    set_propagated_clock [all_clocks]
    clock_parasitics
    # The first reading after the odb edits comes back stale.
    test_clock_arrivals
    lassign [test_clock_arrivals] core ring tap
    puts [format "test clock: round %d, tck at the core's registers %.1f ps, the ring node's %.1f ps, the TAP's %.1f ps at SS" \
      $round $core $ring $tap]
    set done 1
    # About 23 ps a BUFx12 at SS with a short wire; the rounds correct it.
    if {$core - $tap > 15} {
      set count [expr {max(1, int(($core - $tap) / 23.0))}]
      delay_loads $tree_loads $count $cell $tap_x $tap_y test_align_tap_$round
      puts "test clock: $count buffers ahead of the TAP's tree"
      set done 0
    }
    if {$core - $ring > 15} {
      set count [expr {max(1, int(($core - $ring) / 23.0))}]
      delay_loads [list $ring_pin] $count $cell $ring_x $ring_y test_align_ring_$round
      puts "test clock: $count buffers ahead of the ring mux"
      set done 0
    }
    if {$done} {
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Lockup latches on gated clocks
# -----------------------------------------------------------------------------
# The scan script clocks a lockup latch like the last flop ahead of it. Where
# that flop is a copy buffer's gated register and the latch stands at a
# slice's scan input in the north band, the tree builder clones the clock
# gate there (runs top-cts-1 to top-cts-3). Such a latch is clocked from the
# clock gate's input instead. It passes data only in shift, when test_mode
# holds every clock gate open, so its edges do not change.
proc ungate_lockup_latches {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate [net_driver $net]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    $pin disconnect
    $pin connect [[$gate findITerm CLK] getNet]
    incr count
  }
  puts "clock root: $count lockup latches moved from gated clocks to their clock gate's input"
}

# -----------------------------------------------------------------------------
# Clock pin to the muxes
# -----------------------------------------------------------------------------
# With the mux and its copy both on the core_clk pin's net, the tree builder
# puts three or four buffers between the pin and the two muxes, which stand
# next to it (about 100 ps at SS, run top-cts-7). They are taken out again.
proc unbuffer_clock_pin {port} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]
  set buffers {}
  set ends {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend ends $iterm
      }
    }
  }
  foreach iterm $ends {
    $iterm disconnect
    $iterm connect $net
  }
  set outputs {}
  foreach inst $buffers {
    lappend outputs [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  puts "clock root: [llength $buffers] buffers taken off the $port pin's net"
  buffer_input_ports
}

# -----------------------------------------------------------------------------
# Input port buffers
# -----------------------------------------------------------------------------
# Every input port drives one buffer next to its pin. Taking the builder's
# buffers off the core_clk pin left the two muxes on the pin, and the scan
# script joins a chain's first flop straight to its scan_in pin where the
# RTL leaves the port unread, after placement has buffered the ports
# (scan_in[32] on the ring node, whole sign-off run of top-route-4). Each
# such port gets a buffer here, the clock pin a BUFx16f as the tree's root.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set tag   [vt_tag [lindex $::vts 0]]
  set index 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 || ([llength $loads] == 1
          && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    set cell BUFx4_ASAP7_75t_$tag
    if {[$port getName] eq "core_clk"} {
      set cell BUFx16f_ASAP7_75t_$tag
    }
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 3])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.54])}]
    insert_buffer \
      -buffer_cell $cell \
      -net         [sta::find_net [$net getName]] \
      -location    [list [um $x] [um $y]] \
      -buffer_name port_buffer_$index \
      -net_name    port_net_$index
    puts "input [$port getName] buffered ($cell, [llength $loads] loads)"
    incr index
  }
}
