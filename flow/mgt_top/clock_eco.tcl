# =============================================================================
# clock_eco.tcl
# Top clock alignment on the routed database
# =============================================================================

# Sourced by eco.tcl at the top, on extracted parasitics. The tree stage
# aligns the clock groups on placement estimates, and routing moved them:
# in top-route-5 the tck chains ahead of the TAP came out about 100 ps late,
# and port registers up to 161 ps from the mean. Each group is measured here
# and its balancing chain is made longer or shorter by whole buffers, in one
# step, from the buffer delay measured on the routed chains. Only the small
# nets inside a chain change, so little is routed again.

set ::clock_placement_parasitics 0

# Clock arrival at a pin for a clock at SS, in ps, or "" if none.
proc clock_pin_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# The longest chain of buffers whose names match pattern, in signal order,
# in which each buffer drives the next one alone.
proc chain_buffers {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  set longest {}
  dict for {name inst} $members {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [dict exists $members [$driver getName]]} {
      continue
    }
    set chain {}
    while {$inst ne ""} {
      lappend chain $inst
      set output [[$inst findITerm Y] getNet]
      set next ""
      if {[llength [$output getITerms]] == 2} {
        foreach iterm [$output getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [dict exists $members [$load getName]]} {
            set next $load
          }
        }
      }
      set inst $next
    }
    if {[llength $chain] > [llength $longest]} {
      set longest $chain
    }
  }
  return $longest
}

# Mean delay of one buffer and its wire in a chain, in ps, or "" for a
# chain of fewer than three buffers.
proc chain_step {chain clock} {
  if {[llength $chain] < 3} {
    return ""
  }
  set first [clock_pin_arrival [[lindex $chain 0] getName]/A $clock]
  set last  [clock_pin_arrival [[lindex $chain end] getName]/A $clock]
  if {$first eq "" || $last eq ""} {
    return ""
  }
  return [expr {($last - $first) / ([llength $chain] - 1)}]
}

# A buffer taken out of a chain: the next buffer moves to its input net.
proc remove_chain_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
}

# Makes a chain count buffers longer (count > 0) or shorter. Buffers are
# added and taken out next to the chain's head, where the nets are short and
# have a single load. Returns what could not be done: a chain keeps its head.
proc adjust_chain {pattern count cell prefix} {
  set chain [chain_buffers $pattern]
  if {![llength $chain]} {
    return $count
  }
  set head [lindex $chain 0]
  if {$count < 0} {
    set removed 0
    while {$removed < -$count && [llength $chain] > 1} {
      remove_chain_buffer [lindex $chain 1]
      set chain [lreplace $chain 1 1]
      incr removed
    }
    puts "clock eco: $removed buffers taken out of $pattern"
    return [expr {$count + $removed}]
  }
  lassign [$head getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [[[$head findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer \
      -buffer_cell $cell \
      -load_pins   $loads \
      -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 540}]]] \
      -buffer_name ${prefix}_${index}_clkbuf \
      -net_name    ${prefix}_${index}_clknet
  }
  puts "clock eco: $count buffers added to $pattern"
  return 0
}

# Whole buffers for a gap in ps, with half a step left either way.
proc step_count {gap step} {
  return [expr {int(round($gap / $step))}]
}

# A late group's root buffer moves to the clock net, within 80 um of it,
# whose arrival lies closest to its own input's arrival less its lateness.
# The new wire to it is not counted, so a moved group stays a little late.
# Only the free register tree is searched: no clock gate's branch, no slice
# or balancing chain, and no net of the group's own branch.
proc rehang_late_groups {late gated_buffers} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 80]
  array set excluded {}
  foreach name $gated_buffers {
    set excluded($name) 1
  }

  # Clock buffers of the free tree, with the arrival at their input
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [info exists excluded($name)]
        || [regexp {^(slice_|test_align|align_|gate_align|eco_|port_buffer)} $name]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set arrival [clock_pin_arrival $name/A core_clk]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }

  # Each net takes at most two moved groups, so that its own loads stay on
  # time.
  array set added {}
  set moved 0
  foreach entry $late {
    lassign $entry inst input lateness
    set pin [$inst findITerm $input]
    set arrival [clock_pin_arrival [$inst getName]/$input core_clk]
    if {$arrival eq ""} {
      continue
    }
    set wanted [expr {$arrival - $lateness}]
    lassign [$inst getLocation] x y
    set own [$pin getNet]
    set best ""
    set best_error inf
    foreach candidate $candidates {
      lassign $candidate net time cx cy
      if {$net eq $own || abs($cx - $x) + abs($cy - $y) > $reach
            || [info exists added([$net getName])] && $added([$net getName]) >= 2
            || [llength [$net getITerms]] > 12} {
        continue
      }
      set error [expr {abs($time - $wanted)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    if {$best eq "" || $best_error > $lateness / 2} {
      puts [format "clock eco: %s stays, %.1f ps late, no clock net near it arrives early enough" \
        [$inst getName] $lateness]
      continue
    }
    lassign $best net time
    $pin disconnect
    $pin connect $net
    incr added([$net getName])
    puts [format "clock eco: %s %.1f ps late, hung on %s (%.1f ps against %.1f ps wanted)" \
      [$inst getName] $lateness [$net getName] $time $wanted]
    incr moved
  }
  return $moved
}

# Groups of the top's registers, as in balance_clusters: each clock gate
# with its branch, and each free leaf buffer. An early group gets buffers
# ahead of its root, and a late one gives up the balancing buffers there.
proc balance_groups_routed {step cell} {
  set block [ord::get_db_block]
  mean_clock_arrival core_clk slow
  set target [mean_clock_arrival core_clk slow]
  set groups {}
  array set under_gate {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list $inst CLK [registers_below $inst GCLK under_gate]]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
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
      lappend groups [list $inst A $pins]
    }
  }

  set changes {}
  foreach group $groups {
    lassign $group inst input pins
    set mean [mean_arrival $pins slow]
    if {$mean eq ""} {
      continue
    }
    set count [step_count [expr {$target - $mean}] $step]
    if {$count != 0} {
      lappend changes [list $inst $input $count $mean [llength $pins]]
    }
  }

  set added 0
  set removed 0
  set late {}
  foreach change $changes {
    lassign $change inst input count mean size
    if {$count > 0} {
      lassign [$inst getLocation] x y
      for {set step_index 0} {$step_index < $count} {incr step_index} {
        insert_buffer \
          -buffer_cell $cell \
          -load_pins   [get_pins [$inst getName]/$input] \
          -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_balance_${added}_clkbuf \
          -net_name    eco_balance_${added}_clknet
        incr added
      }
    } else {
      set step_index 0
      for {} {$step_index < -$count} {incr step_index} {
        set driver [net_driver [[$inst findITerm $input] getNet]]
        if {$driver eq "" || ![string match balance_*_clkbuf [$driver getName]]} {
          break
        }
        remove_chain_buffer $driver
        incr removed
      }
      # A group still two buffers late with no balancing buffer left is
      # hung on a nearby clock net that arrives early enough.
      if {$step_index == 0 && $mean - $target > 2 * $step} {
        lappend late [list $inst $input [expr {$mean - $target}]]
      }
    }
  }
  set rehung [rehang_late_groups $late [dict keys [array get under_gate]]]
  puts [format "clock eco: %d groups of %d off the mean of %.1f ps by half a buffer or more, %d buffers added, %d taken out, %d of %d late groups hung higher" \
    [llength $changes] [llength $groups] $target $added $removed $rehung [llength $late]]
}

proc align_clocks_routed {slice_insertion cell} {
  # One buffer's delay at SS, from the routed chains
  set step ""
  foreach {pattern clock} {test_align_tap_* tck test_align_ring_* tck align_gate_* core_clk gate_align_* core_clk} {
    set measured [chain_step [chain_buffers $pattern] $clock]
    if {$measured ne ""} {
      set step $measured
      break
    }
  }
  if {$step eq ""} {
    set step 25.0
  }
  puts [format "clock eco: one BUFx12 in a chain takes %.1f ps at SS" $step]

  # Slices against the top's registers, measured before the groups are
  # balanced, since their mean is what the groups are brought to
  mean_clock_arrival core_clk slow
  set registers [mean_clock_arrival core_clk slow]
  set slices [expr {[slice_pin_arrival slow] + $slice_insertion}]
  puts [format "clock eco: top registers %.1f ps, slice registers %.1f ps at SS" $registers $slices]

  # tck at the TAP and the ring node against the core in shift
  test_clock_arrivals
  lassign [test_clock_arrivals] core ring tap
  puts [format "clock eco: tck at the core's registers %.1f ps, the ring node's %.1f ps, the TAP's %.1f ps at SS" \
    $core $ring $tap]

  balance_groups_routed $step $cell

  set count [step_count [expr {$registers - $slices}] $step]
  if {$count != 0} {
    set left [adjust_chain slice_align_* $count $cell eco_slice_align]
    if {$left != 0} {
      puts "clock eco: the slices' root chain could not take $left buffers"
    }
  }
  foreach {pattern arrival prefix} [list test_align_tap_* $tap eco_tap_align test_align_ring_* $ring eco_ring_align] {
    set count [step_count [expr {$core - $arrival}] $step]
    if {$count != 0} {
      set left [adjust_chain $pattern $count $cell $prefix]
      if {$left != 0} {
        puts "clock eco: $pattern could not take $left buffers"
      }
    }
  }
}
