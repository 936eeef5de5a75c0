# =============================================================================
# clock_balance.tcl
# Top clock tree balanced to the slices by hand
# =============================================================================

# After the tree is built, groups of registers still arrive up to 200 ps
# apart at SS, mostly the copy buffers' clock-gate branches against the free
# leaf buffers. Scan paths between neighbouring flops of two such groups miss
# hold by the difference. Every group that arrives early, a slice included,
# gets buffers in front of its clock pin.

# Parasitics for the clock steps: estimated from placement at the tree
# stage, extracted in the ECO stage, where clock_placement_parasitics is 0
# and only the nets that the steps change lose their extracted values.
set ::clock_placement_parasitics 1
proc clock_parasitics {} {
  if {$::clock_placement_parasitics} {
    estimate_parasitics -placement
  }
}

# Clock arrival at a pin on core_clk at a corner, in ps, or "" if none.
proc core_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# Registers below a clock-tree cell, through buffers, as a list of clock
# pins. The buffers passed are added to the array named by seen.
proc registers_below {inst output seen} {
  upvar $seen visited
  set pending [list [[$inst findITerm $output] getNet]]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        set visited([$load getName]) 1
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Arrival at SS by which the given share of the top's registers is clocked,
# in ps
proc late_arrival {share} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners slow]
  }
  set times [lsort -real $times]
  set index [expr {min([llength $times] - 1, int($share * [llength $times]))}]
  return [sta::time_sta_ui [lindex $times $index]]
}

proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set time [core_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[::tcl::mathop::+ 0 {*}$times] / [llength $times]}]
}

# Target: the arrival at SS by which nine in ten of the top's registers are
# clocked, so that the late branches of the tree are met rather than left
# 150 ps behind the mean (run top-cts-7). Each delaying pass adds one BUFx12
# for every 25 ps that a group lacks beyond 20 ps, so that no group
# overshoots, and four passes take up what the estimate left. The slices
# follow as one group at their tree's root (align_trees).
proc balance_clusters {buffer} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  clock_parasitics

  # The SDC helper times the clock network when it first measures a clock,
  # and the arrivals below read its results.
  mean_clock_arrival core_clk slow
  set target [late_arrival 0.9]

  # Groups: each clock gate with its whole branch, then each free leaf buffer
  set groups {}
  array set under_gate {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list $inst CLK [registers_below $inst GCLK under_gate] 0]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # The slice tree's buffers also clock the lockup latches at the slices'
    # scan inputs, which are meant to be early, and are balanced as slices.
    if {![string match BUF* [[$inst getMaster] getName]] || [info exists under_gate($name)]
        || [string match slice_clock_* $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF|DLL)} [[$load getMaster] getName]]} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins]} {
      lappend groups [list $inst A $pins 0]
    }
  }

  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    # Arrivals read after insert_buffer are stale until the helper has timed
    # the clock network again.
    mean_clock_arrival core_clk slow
    set moved 0
    foreach group $groups {
      lassign $group inst input pins offset
      if {[llength $pins]} {
        set mean [mean_arrival $pins slow]
      } else {
        set mean [core_arrival [$inst getName]/$input slow]
      }
      if {$mean eq ""} {
        continue
      }
      set mean [expr {$mean + $offset}]
      if {$mean > $target - 20} {
        continue
      }
      set count [expr {int(($target - 20 - $mean) / 25.0) + 1}]
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer \
          -buffer_cell $buffer \
          -load_pins   [get_pins [$inst getName]/$input] \
          -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name balance_${added}_clkbuf \
          -net_name    balance_${added}_clknet
        incr added
      }
      incr moved
    }
    clock_parasitics
    puts [format "clock balance: pass %d, %d groups of %d delayed, %d buffers in all, target %.1f ps" \
      $pass $moved [llength $groups] $added $target]
  }
}
