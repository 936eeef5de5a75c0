# =============================================================================
# port_clock.tcl
# Port registers' clock branches and port paths on the routed database
# =============================================================================

# Stage 5_5_port_clock, after the sign-off modes' port checks (5_4_modes).
#
# Read per register on top-route-8's final database, one corner and one mode
# at a time as sign-off reads them, the update skid buffer's registers sat
# 35 to 40 ps later than the rest of the port registers at SS and FF: their
# leaf buffers (x 483 to 523 um, y 153 to 168 um, beside the update pins) hang
# on one BUFx24 that the tree builder left 120 um away at (449, 86), fed from
# a tree buffer a further 100 um south, and the 170 um of wire that it drives
# to 13 leaves took 50 to 56 ps at either corner. Wire delay hardly changes
# with the corner, so the registers came out later against the reference
# register at FF (hold in shift) than at SS, and the 38 shift hold misses at
# FF that no data delay could mend without breaking setup at SS were all
# behind those leaves. A delay cell on a data path costs about 2.75 ps of
# setup at SS for each ps of hold that it buys at FF, since cell delay scales
# with the corner; an earlier clock at a register costs setup and buys hold
# about one for one where the change is in wire.
#
# Three edits, each judged on the extraction of 5_4_modes with shift's port
# checks added as in that stage; the rest of the stage routes the changed
# nets and extracts the result for the next stage, which mends the data paths
# on the new arrivals.
#
# 1. Hold buffers on setup misses (top-route-9): the whole sign-off run's two
#    setup misses at SS ran from copy0_ready through hold32065, a BUFx3 hold
#    buffer with a single load, which took 46.5 ps there; the endpoints kept
#    over 70 ps of hold. A setup path under 0 ps moves its load ahead of such
#    a buffer where the load keeps 10 ps of hold (rehang_hold_buffers of the
#    ECO rounds). Done here, where the touched nets are routed and extracted
#    before the next stage times them; a move drops the parasitics of the
#    nets that it touches.
#
# 2. Late leaves (top-route-9): of the 31 shift hold misses at FF in its whole
#    sign-off run, 7 were behind clkbuf_leaf_94, which a BUFx12 with 24 loads
#    drove over 47 um of wire that took 38 ps at either corner and left the
#    leaf's input slew so poor that the leaf took 30.7 ps at FF against 17.3
#    for its neighbour 9 um away, which hangs on a balance buffer of its own.
#    The registers behind it came out 14 ps later than the neighbour's at FF
#    and 2 ps later at SS. A leaf buffer of port registers whose registers
#    cannot all be mended by delay cells moves to the output of a nearby leaf
#    driver where, on the measured arrivals, they can (rehang_port_leaves).
#    A leaf whose port registers lie more than 40 ps from the core clock's
#    mean at either corner (sign-off's port skew limit is 50) moves to the
#    driver that brings them nearest that bound, and no move takes a port
#    register past it. A leaf moves only to a driver of its own clock root.
#    A leaf still past the bound, with no driver in reach, gets a chain of
#    repeaters of its own from the buffer of its root, up to 250 um away,
#    whose predicted arrival brings its port registers nearest the mean.
#
# 3. Far branches (top-route-8): a buffer of the core clock tree that drives
#    leaf buffers of port registers (registers that an input port reaches
#    through logic alone) and stands more than 60 um from the centre of its
#    loads moves to that centre, and a repeater that drives it alone goes
#    midway on its input wire where that wire would be longer than 60 um.
#
# The moved and new cells are legalised with every other cell locked, and
# only the nets whose pins changed are routed again.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/eco_route.tcl
source flow/mgt_top/eco_util.tcl

file mkdir $build/reports
set report $build/reports/5_5_port_clock.txt
file delete $report

read_db $build/5_4_modes.odb
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc extract_corners {database spef} {
  global corners
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

set input_spef $build/reports/5_4_modes.spef
set_parasitics
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_constraints

# Shift's minimum delay on tck, on every functional input, as in 5_4_modes and
# 5_6_port_paths, so that the hold that the edits below keep is shift's too.
# Only minimum delays are added: on tck, shift's maximum budgets would meet
# the crossing bounds of the flow's mode, which count them as data.
proc add_all_shift_port_checks {} {
  set outside [at_mean_arrival tck]
  set inputs [get_ports {ring_in_valid ring_in_data[*] update_valid update_data[*]
                         lookup_valid lookup_data[*] copy0_ready copy1_ready}]
  set_input_delay {*}$outside -add_delay -min 0 $inputs
  puts "port clock: shift's minimum input delay on tck added to [llength $inputs] functional inputs"
}
add_all_shift_port_checks
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
report_corner_slacks port_clock_start $report

# -----------------------------------------------------------------------------
# Port registers and their clock arrivals
# -----------------------------------------------------------------------------
proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Registers whose D input an input port other than a clock or a test pin
# reaches through logic alone, found by walking the netlist forward from the
# functional inputs.
proc port_registers {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {ring_in_valid ring_in_data update_valid update_data lookup_valid lookup_data
                copy0_ready copy1_ready} {
    foreach bterm [$block getBTerms] {
      if {[regexp "^${port}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
        lappend pending [$bterm getNet]
      }
    }
  }
  if {![llength $pending]} {
    error "port_clock.tcl: no functional input port found"
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      if {[$inst isBlock] || [regexp {^(DLL|DHL|ICG)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

# Clock arrival of core_clk at a register's clock pin at a corner, in ps.
proc register_arrival {inst corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc report_port_arrivals {label registers} {
  global corners report
  foreach corner $corners {
    set mean [mean_clock_arrival core_clk $corner]
    set early 1e9
    set late -1e9
    set far 0
    foreach inst $registers {
      set time [register_arrival $inst $corner]
      if {$time eq ""} {
        continue
      }
      set early [expr {min($early, $time - $mean)}]
      set late  [expr {max($late, $time - $mean)}]
      if {abs($time - $mean) > 40} {
        incr far
      }
    }
    set line [format "port clock %s %s: %d port registers from %+.1f to %+.1f ps of the mean (%.1f ps), %d over 40 ps" \
      $label $corner [llength $registers] $early $late $mean $far]
    puts "STAGE mgt_top $line"
    append_report $report $line
  }
}

set registers [port_registers]
if {![llength $registers]} {
  error "port_clock.tcl: no port register found"
}
report_port_arrivals before $registers

# -----------------------------------------------------------------------------
# Branches to move
# -----------------------------------------------------------------------------
proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The clock that a buffer passes on: the first cell above it that is not a
# buffer (a clock mux or a clock gate), or the port, by name. A leaf moves
# only to a driver with the same root: the leaf drivers include the buffers
# of the copy buffers' gated clocks, and in top-route-16 this stage moved a
# leaf of ungated core registers (clkbuf_leaf_129_core_clock, copy buffer 6's
# control registers) onto a buffer behind copy buffer 4's clock gate, which
# changed the function of 50 registers (the sign-off equivalence check).
set ::clock_roots [dict create]
proc clock_root {inst} {
  set name [$inst getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root ""
  set current $inst
  for {set steps 0} {$steps < 64} {incr steps} {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root "port [[lindex $ports 0] getName]"
      break
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      break
    }
    if {![is_clock_buffer $driver]} {
      set root "cell [$driver getName]"
      break
    }
    set current $driver
  }
  if {$root eq ""} {
    error "port_clock.tcl: no clock root above [$inst getName]"
  }
  dict set ::clock_roots $name $root
  return $root
}

# -----------------------------------------------------------------------------
# Late leaves: plan, on the extraction of 5_4_modes before any edit
# -----------------------------------------------------------------------------
# Arrival of core_clk at a pin at each corner, in ps: {corner ps ...}.
proc core_arrivals {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    return {}
  }
  set found {}
  dict for {corner time} [dict get $times core_clk] {
    dict set found $corner [sta::time_sta_ui $time]
  }
  return $found
}

# Worst hold (slack_min, over both corners) and setup (slack_max, SS) of a
# register's data inputs, and of its outputs, as {capture hold setup} and
# {launch hold setup}. A slack beyond 1 ns counts as 1 ns.
proc register_terms {inst} {
  set name [$inst getName]
  set terms {}
  foreach {kind test} {capture isInputSignal launch isOutputSignal} {
    set hold 1000.0
    set setup 1000.0
    set found 0
    foreach iterm [$inst getITerms] {
      if {![$iterm $test] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      foreach {property var} {slack_min hold slack_max setup} {
        set value [get_property $pin $property]
        if {$value ne "" && $value < [set $var]} {
          set $var $value
          set found 1
        }
      }
    }
    if {$found} {
      lappend terms [list $kind $hold $setup]
    }
  }
  return $terms
}

# How far each of a leaf's registers is from what delay cells can mend, if
# the leaf's output comes delta_fast ps later at FF and delta_slow ps later
# at SS: for each input and output term, the setup left at SS over 3 ps after
# buying 3 ps of hold at FF at 2.75 ps of setup for each ps. Negative where
# the register is out of reach. Returns {total missing, terms in reach}.
proc leaf_score {terms delta_fast delta_slow} {
  set missing 0.0
  set reached {}
  foreach term $terms {
    lassign $term kind hold setup
    if {$kind eq "capture"} {
      set hold  [expr {$hold - $delta_fast}]
      set setup [expr {$setup + $delta_slow}]
    } else {
      set hold  [expr {$hold + $delta_fast}]
      set setup [expr {$setup - $delta_slow}]
    }
    set score [expr {$setup - 3.0 - 2.75 * max(0.0, 3.0 - $hold)}]
    if {$score < 0} {
      set missing [expr {$missing - $score}]
      lappend reached 0
    } else {
      lappend reached 1
    }
  }
  return [list $missing $reached]
}

# A move may not put out of reach a term that was in reach.
proc keeps_reach {before after} {
  foreach was $before now $after {
    if {$was && !$now} {
      return 0
    }
  }
  return 1
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Leaf drivers: clock buffers whose loads include a leaf buffer of registers.
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf [driver_inst [$clock_pin getNet]]
  if {$leaf eq "" || ![is_clock_buffer $leaf]} {
    continue
  }
  set parent [driver_inst [[$leaf findITerm A] getNet]]
  if {$parent ne "" && [is_clock_buffer $parent]} {
    dict set leaf_drivers [$parent getName] $parent
  }
}

# The tree builder's dummy loads (clkload<n>: an inverter whose output drives
# nothing) sit on some leaves beside the registers.
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    }
  }
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Port leaves whose loads are registers (and dummy loads), and their
# registers' terms.
set port_leaves [dict create]
foreach inst $registers {
  set leaf [driver_inst [[$inst findITerm CLK] getNet]]
  if {$leaf ne "" && [is_clock_buffer $leaf]} {
    dict set port_leaves [$leaf getName] $leaf
  }
}

set corner_fast [lindex $corners end]
set corner_slow [lindex $corners 0]
set reach [expr {30 * $dbu}]

# Port skew: sign-off holds every port register within 50 ps of the mean
# arrival of the core clock's registers at each corner; the stage keeps them
# within 40. In top-route-16's first pass two port registers
# (u_regfile.copies_event[3] among them, on clkbuf_leaf_201_core_clock) lay
# 60 ps after the mean before this stage and 71 ps after it, and sign-off
# failed the port skew; no late-leaf move had looked at it.
set skew_limit 40.0
set port_set [dict create]
foreach inst $registers {
  dict set port_set [$inst getName] 1
}
foreach corner [list $corner_fast $corner_slow] {
  set port_mean($corner) [mean_clock_arrival core_clk $corner]
}

# Offsets from the mean, {fast slow}, of the port registers on a leaf.
proc leaf_port_offsets {leaf} {
  global port_set port_mean corner_fast corner_slow
  set offsets {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $port_set [$sink getName]]} {
      continue
    }
    set fast [register_arrival $sink $corner_fast]
    set slow [register_arrival $sink $corner_slow]
    if {$fast eq "" || $slow eq ""} {
      continue
    }
    lappend offsets [list [expr {$fast - $port_mean($corner_fast)}] [expr {$slow - $port_mean($corner_slow)}]]
  }
  return $offsets
}

# How far past the skew limit the farthest of those registers lies, with the
# leaf's output delta_fast and delta_slow ps later; negative within it.
proc skew_over {offsets delta_fast delta_slow} {
  global skew_limit
  set worst -1e9
  foreach offset $offsets {
    lassign $offset fast slow
    set worst [expr {max($worst, abs($fast + $delta_fast), abs($slow + $delta_slow))}]
  }
  return [expr {$worst - $skew_limit}]
}
set planned {}
set feed_wanted {}
set added [dict create]
set ranked {}
dict for {name leaf} $port_leaves {
  set terms {}
  set all_registers 1
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {![is_register $sink]} {
      if {![is_dummy_load $sink]} {
        set all_registers 0
        break
      }
      continue
    }
    lappend terms {*}[register_terms $sink]
  }
  if {!$all_registers || ![llength $terms]} {
    continue
  }
  lassign [leaf_score $terms 0 0] missing reached
  set offsets [leaf_port_offsets $leaf]
  if {$missing > 0 || [skew_over $offsets 0 0] > 0} {
    lappend ranked [list $missing $name $terms $offsets]
  }
}

foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry missing name terms offsets
  set skew_now [skew_over $offsets 0 0]
  set reached [lindex [leaf_score $terms 0 0] 1]
  set leaf [$block findInst $name]
  set parent [driver_inst [[$leaf findITerm A] getNet]]
  set leaf_in  [core_arrivals $name/A]
  set leaf_out [core_arrivals $name/Y]
  if {![dict exists $leaf_in $corner_fast] || ![dict exists $leaf_out $corner_fast]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set best ""
  set best_missing $missing
  set best_deltas {}
  set best_skew $skew_now
  set leaf_root [clock_root $leaf]
  dict for {driver_name driver} $leaf_drivers {
    if {$parent ne "" && $driver_name eq [$parent getName]} {
      continue
    }
    # A leaf hung on this driver takes the driver's root.
    if {[clock_root $driver] ne $leaf_root} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance > $reach} {
      continue
    }
    # One new leaf a driver: the prediction below leaves out the load that
    # the leaf adds to the driver's net.
    if {[dict exists $added $driver_name]} {
      continue
    }
    set driver_out [core_arrivals $driver_name/Y]
    if {![dict exists $driver_out $corner_fast] || ![dict exists $driver_out $corner_slow]} {
      continue
    }
    # The leaf's own delay with the driver's input slew: the median delay of
    # the driver's present leaves of the same cell, where that is shorter.
    set deltas {}
    foreach corner [list $corner_fast $corner_slow] {
      set own [expr {[dict get $leaf_out $corner] - [dict get $leaf_in $corner]}]
      set others {}
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set other [$iterm getInst]
        if {![$iterm isInputSignal] || [[$other getMaster] getName] ne [[$leaf getMaster] getName]} {
          continue
        }
        set in  [core_arrivals [$other getName]/A]
        set out [core_arrivals [$other getName]/Y]
        if {[dict exists $in $corner] && [dict exists $out $corner]} {
          lappend others [expr {[dict get $out $corner] - [dict get $in $corner]}]
        }
      }
      if {[llength $others]} {
        set own [expr {min($own, [median $others])}]
      }
      set arrival [expr {[dict get $driver_out $corner] + 0.35 * $distance / double($dbu) + $own}]
      lappend deltas [expr {$arrival - [dict get $leaf_out $corner]}]
    }
    lassign $deltas delta_fast delta_slow
    # A leaf past the skew limit may move further, as far as it needs.
    set max_delta [expr {$skew_now > 0 ? 40 : 20}]
    if {abs($delta_fast) > $max_delta || abs($delta_slow) > $max_delta} {
      continue
    }
    lassign [leaf_score $terms $delta_fast $delta_slow] candidate now_reached
    if {![keeps_reach $reached $now_reached]} {
      continue
    }
    # No move takes a port register past the skew limit, or further past it.
    set skew [skew_over $offsets $delta_fast $delta_slow]
    if {$skew > max(0.0, $skew_now)} {
      continue
    }
    if {$skew_now > 0} {
      # A leaf past the limit: the move that brings it nearest the limit,
      # with no more registers out of reach than before.
      set better [expr {$skew < $best_skew - 0.1 && $candidate <= $missing}]
    } else {
      set better [expr {$candidate < $best_missing}]
    }
    if {$better} {
      set best $driver_name
      set best_missing $candidate
      set best_skew $skew
      set best_deltas [list $delta_fast $delta_slow [expr {$distance / double($dbu)}]]
    }
  }
  set line [format "port clock: leaf %s, %d register terms, %.1f ps out of reach, %.1f ps past the skew limit" \
    $name [llength $terms] $missing $skew_now]
  if {$best ne "" && (($skew_now > 0 && $best_skew < $skew_now - 0.1) \
                      || ($skew_now <= 0 && $best_missing < 0.7 * $missing && $best_missing < $missing - 5.0))} {
    lassign $best_deltas delta_fast delta_slow distance
    lappend planned [list $name $best]
    dict incr added $best
    append line [format ", moves from %s to %s (%.0f um): %+.1f ps at FF, %+.1f ps at SS, %.1f ps out of reach, %.1f ps past the skew limit" \
      [expr {$parent eq "" ? "none" : [$parent getName]}] $best $distance $delta_fast $delta_slow $best_missing $best_skew]
  } else {
    append line ", stays"
    # A feed is a new branch, so it is kept for leaves within 5 ps of
    # sign-off's limit or past it.
    if {$skew_now > 5.0} {
      lappend feed_wanted [list $name $offsets $terms $reached $skew_now]
    }
  }
  puts $line
  append_report $report $line
}

# -----------------------------------------------------------------------------
# Late leaves that no driver in reach brings within the skew limit: a feed
# from higher in the tree
# -----------------------------------------------------------------------------
# In top-route-16 clkbuf_leaf_201_core_clock stood on the south edge at
# (259, 18) um, at the end of a 92 um branch of wire21969, whose tree path
# climbs from the root at (446, 86) to the level-2 to level-4 buffers along
# y = 153 and comes back south: its port registers (u_regfile.copies_event)
# lay 60 ps after the core clock's mean before this stage, and no driver
# within 30 um was of its root. Such a leaf gets a chain of repeaters of its
# own, from the output of the clock buffer of its root whose predicted
# arrival at the leaf brings the leaf's port registers nearest the mean, up
# to 250 um away. The prediction counts, at each corner, the buffer's output
# arrival, a repeater's delay and the wire's delay per micron, fitted on the
# tree's own single-load repeater hops on this extraction, and the leaf's
# own delay as it is now.
set feed_cell  BUFx16f_ASAP7_75t_$tag
set feed_reach [expr {250 * $dbu}]
set feed_hop   [expr {100 * $dbu}]

# Least-squares fit of delay = a + b * distance over the tree's hops from a
# clock buffer that drives at most three loads, all clock buffers, to each of
# them, per corner, in ps and ps per um; {a b samples}. The tree has too few
# single-load hops of one cell to fit on.
proc fit_feed_hops {cell} {
  global corner_fast corner_slow dbu
  set block [ord::get_db_block]
  set samples [dict create $corner_fast {} $corner_slow {}]
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set all_buffers 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
        if {![is_clock_buffer [$iterm getInst]]} {
          set all_buffers 0
        }
      }
    }
    if {![llength $loads] || [llength $loads] > 3 || !$all_buffers} {
      continue
    }
    set from [core_arrivals [$inst getName]/A]
    lassign [$inst getLocation] x0 y0
    foreach load $loads {
      set to [core_arrivals [$load getName]/A]
      lassign [$load getLocation] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      foreach corner [list $corner_fast $corner_slow] {
        if {[dict exists $from $corner] && [dict exists $to $corner]} {
          dict lappend samples $corner [list $distance [expr {[dict get $to $corner] - [dict get $from $corner]}]]
        }
      }
    }
  }
  set fits [dict create]
  foreach corner [list $corner_fast $corner_slow] {
    set points [dict get $samples $corner]
    set n [llength $points]
    if {$n < 4} {
      error "port_clock.tcl: only $n hops of the tree to fit the feed's delays on at $corner"
    }
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach point $points {
      lassign $point x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
    }
    set det [expr {$n * $sxx - $sx * $sx}]
    if {$det <= 0} {
      error "port_clock.tcl: the tree's hops all have one length"
    }
    set b [expr {($n * $sxy - $sx * $sy) / $det}]
    set a [expr {($sy - $b * $sx) / $n}]
    dict set fits $corner [list $a $b $n]
  }
  return $fits
}

set feeds {}
if {[llength $feed_wanted]} {
  set feed_fits [fit_feed_hops $feed_cell]
  dict for {corner fit} $feed_fits {
    lassign $fit a b n
    set line [format "port clock: feed model at %s: %.1f ps a repeater and %.3f ps/um, from %d hops of the tree" \
      $corner $a $b $n]
    puts $line
    append_report $report $line
  }
  # Clock buffers that may feed: of the core clock's tree, not a leaf of
  # registers, not a chain that balances a group, the slices or tck.
  set feeders {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_clock_buffer $inst] || [regexp {^(slice_|test_align|align_|gate_align|eco_slice|eco_tap|eco_ring|port_buffer)} $name]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set drives_register 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register} {
      lappend feeders $inst
    }
  }
}
foreach entry $feed_wanted {
  lassign $entry name offsets terms reached skew_now
  set leaf [$block findInst $name]
  set leaf_root [clock_root $leaf]
  set leaf_in  [core_arrivals $name/A]
  set leaf_out [core_arrivals $name/Y]
  lassign [$leaf getLocation] leaf_x leaf_y
  set parent [driver_inst [[$leaf findITerm A] getNet]]
  set best ""
  set best_skew $skew_now
  foreach feeder $feeders {
    if {$parent ne "" && [$feeder getName] eq [$parent getName]} {
      continue
    }
    lassign [$feeder getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance > $feed_reach || [clock_root $feeder] ne $leaf_root} {
      continue
    }
    set feeder_out [core_arrivals [$feeder getName]/Y]
    set count [expr {max(1, int(ceil(double($distance) / $feed_hop)))}]
    set deltas {}
    foreach corner [list $corner_fast $corner_slow] {
      if {![dict exists $feeder_out $corner]} {
        break
      }
      lassign [dict get $feed_fits $corner] a b
      set own [expr {[dict get $leaf_out $corner] - [dict get $leaf_in $corner]}]
      set arrival [expr {[dict get $feeder_out $corner] + $count * $a + $b * $distance / double($dbu) + $own}]
      lappend deltas [expr {$arrival - [dict get $leaf_out $corner]}]
    }
    if {[llength $deltas] != 2} {
      continue
    }
    lassign $deltas delta_fast delta_slow
    # Of the feeds that bring the port registers within the bound, the one
    # that leaves the fewest ps out of reach of delay cells; with none, the
    # one that brings them nearest it. What a feed puts out of reach is left
    # to the port path stage.
    set skew [skew_over $offsets $delta_fast $delta_slow]
    set missing [lindex [leaf_score $terms $delta_fast $delta_slow] 0]
    if {$best eq ""} {
      set better [expr {$skew < $skew_now - 0.1}]
    } elseif {$skew <= 0} {
      set better [expr {$best_skew > 0 || $missing < $best_missing - 0.1}]
    } else {
      set better [expr {$best_skew > 0 && $skew < $best_skew - 0.1}]
    }
    if {$better} {
      set best $feeder
      set best_skew $skew
      set best_missing $missing
      set best_plan [list $delta_fast $delta_slow $count [expr {$distance / double($dbu)}]]
    }
  }
  if {$best eq ""} {
    set line [format "port clock: leaf %s, %.1f ps past the skew limit: no buffer of its root within 250 um feeds it nearer the mean" \
      $name $skew_now]
  } else {
    lassign $best_plan delta_fast delta_slow count distance
    lappend feeds [list $name [$best getName] $count]
    set line [format "port clock: leaf %s, %.1f ps past the skew limit, fed from %s (%.0f um) through %d repeater(s): %+.1f ps at FF, %+.1f ps at SS, %.1f ps past the skew limit, %.1f ps out of reach" \
      $name $skew_now [$best getName] $distance $count $delta_fast $delta_slow $best_skew $best_missing]
  }
  puts $line
  append_report $report $line
}

# -----------------------------------------------------------------------------
# Connections before the edits
# -----------------------------------------------------------------------------
proc net_keys {} {
  set keys [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental
set before [net_keys]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# -----------------------------------------------------------------------------
# 1. Hold buffers on setup misses
# -----------------------------------------------------------------------------
set rehung [rehang_hold_buffers 0 10]
append_report $report "port clock: $rehung loads moved ahead of hold buffers on setup paths under 0 ps"

# -----------------------------------------------------------------------------
# 2. Late leaves
# -----------------------------------------------------------------------------
set ::leaf_roots_before {}
foreach move $planned {
  lappend ::leaf_roots_before [list [lindex $move 0] [clock_root [$block findInst [lindex $move 0]]]]
}
foreach move $planned {
  lassign $move name driver_name
  set iterm [[$block findInst $name] findITerm A]
  $iterm disconnect
  $iterm connect [[[$block findInst $driver_name] findITerm Y] getNet]
}
append_report $report "port clock: [llength $planned] leaf buffers moved to another driver"
# Every moved leaf keeps its clock root.
set ::clock_roots [dict create]
foreach move $planned {
  lassign $move name driver_name
  set root_before [lindex [lsearch -inline -index 0 $::leaf_roots_before $name] 1]
  set root_after [clock_root [$block findInst $name]]
  if {$root_after ne $root_before} {
    error "port_clock.tcl: leaf $name moved from the clock of $root_before to that of $root_after"
  }
}

# Feeds: the repeaters go evenly along the way from the feeding buffer to
# the leaf, the last one driving the leaf alone.
set fed 0
foreach feed $feeds {
  lassign $feed name feeder_name count
  set leaf [$block findInst $name]
  set feeder [$block findInst $feeder_name]
  set root_before [clock_root $leaf]
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [$feeder getLocation] feed_x feed_y
  set load $leaf
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {($feed_x + $fraction * ($leaf_x - $feed_x)) / double($dbu)}]
    set y [expr {($feed_y + $fraction * ($leaf_y - $feed_y)) / double($dbu)}]
    insert_buffer -buffer_cell $feed_cell -load_pins [get_pins [$load getName]/A] -location [list $x $y] \
      -buffer_name port_feed_${fed}_${index}_ -net_name port_feed_net_${fed}_${index}_
    set load [driver_inst [[$load findITerm A] getNet]]
    if {$load eq "" || ![string match port_feed_* [$load getName]]} {
      error "port_clock.tcl: no repeater found ahead of the feed of $name"
    }
  }
  set first [$load findITerm A]
  $first disconnect
  $first connect [[$feeder findITerm Y] getNet]
  set ::clock_roots [dict create]
  set root_after [clock_root $leaf]
  if {$root_after ne $root_before} {
    error "port_clock.tcl: leaf $name fed from the clock of $root_after, not $root_before"
  }
  set line [format "port clock: leaf %s fed from %s through %d repeater(s) of %s" $name $feeder_name $count $feed_cell]
  puts $line
  append_report $report $line
  incr fed
}

# -----------------------------------------------------------------------------
# 3. Far branches, found after the leaves moved
# -----------------------------------------------------------------------------
set limit [expr {60 * $dbu}]
set branches [dict create]
foreach inst $registers {
  set leaf [driver_inst [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || ![is_clock_buffer $leaf]} {
    continue
  }
  set branch [driver_inst [[$leaf findITerm A] getNet]]
  if {$branch eq "" || ![is_clock_buffer $branch]} {
    continue
  }
  dict set branches [$branch getName] $branch
}

set moved 0
set moved_names {}
dict for {name branch} $branches {
  # A feed's repeaters stand where they were put, on the way to their leaf.
  if {[string match port_feed_* $name]} {
    continue
  }
  set output [[$branch findITerm Y] getNet]
  set x 0
  set y 0
  set loads 0
  set all_buffers 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_clock_buffer [$iterm getInst]]} {
      set all_buffers 0
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr loads
  }
  if {!$all_buffers || $loads == 0} {
    continue
  }
  set x [expr {round($x / double($loads))}]
  set y [expr {round($y / double($loads))}]
  lassign [$branch getLocation] branch_x branch_y
  set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
  if {$distance <= $limit} {
    continue
  }
  set input  [[$branch findITerm A] getNet]
  set feeder [driver_inst $input]
  if {$feeder eq ""} {
    continue
  }
  lassign [$feeder getLocation] feed_x feed_y

  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  lappend moved_names $name
  set line [format "port clock: %s (%s, %d leaf buffers) moved %.0f um to (%.1f, %.1f)" \
    $name [[$branch getMaster] getName] $loads [expr {$distance / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts $line
  append_report $report $line

  set feed_length [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
  # The repeater drives the moved buffer alone, also where its feeder
  # drives other loads: in top-route-16's second pass wire21969 moved 82 um
  # south, 134 um from its feeder, a tree buffer with nine loads, got no
  # repeater, and its six leaves' port registers came out 77.7 ps after the
  # mean at SS (60.1 before the stage), past the port skew limit of 50.
  if {$feed_length > $limit} {
    set mid_x [expr {($x + $feed_x) / 2.0 / $dbu}]
    set mid_y [expr {($y + $feed_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$tag -load_pins [get_pins $name/A] \
      -location [list $mid_x $mid_y] -buffer_name port_clock_repeater_$moved \
      -net_name port_clock_repeater_net_$moved
    set line [format "port clock: repeater port_clock_repeater_%d at (%.1f, %.1f) on the %.0f um from %s" \
      $moved $mid_x $mid_y [expr {$feed_length / double($dbu)}] [$feeder getName]]
    puts $line
    append_report $report $line
  }
  incr moved
}
if {$moved == 0 && ![llength $planned] && $rehung == 0 && $fed == 0} {
  error "port_clock.tcl: no edit: no setup path runs through a hold buffer, no leaf moves and no branch stands over 60 um from its leaves"
}

# -----------------------------------------------------------------------------
# Legalisation and routing of the changed nets
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $moved_names || [string match port_clock_repeater_* $name] || [string match port_feed_* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_keys]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "STAGE $level port clock nets routed again $changed"
global_route -end_incremental -congestion_report_file $build/reports/5_5_congestion.rpt

filler_placement [list \
  DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
  DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
  FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
check_placement -verbose
global_connect
check_supplies

eco_detailed_route \
  -output_drc $build/reports/5_5_port_clock_drc.rpt \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/5_5_antennas.txt]
puts "STAGE $level port clock DRC violations $violations"
puts "STAGE $level port clock antenna nets $antennas"
if {$violations > 0} {
  write_db $build/5_5_port_clock-failed.odb
  error "$level: the port clock edit left $violations routing violations, see $build/reports/5_5_port_clock_drc.rpt"
}
write_stage 5_5_port_clock

# -----------------------------------------------------------------------------
# Arrivals and slack on the new extraction
# -----------------------------------------------------------------------------
extract_corners $build/5_5_port_clock.odb $build/reports/5_5_port_clock.spef
report_port_arrivals after $registers
report_corner_slacks port_clock $report
puts [format "STAGE %s 5_5_port_clock %d s" $level [expr {[clock seconds] - $stage_start}]]
