# =============================================================================
# eco_util.tcl
# Steps of the top's ECO rounds that the stock repair lacks
# =============================================================================

# Sourced by flow/scripts/eco.tcl at the top only, after the SDC.

# -----------------------------------------------------------------------------
# Shift mode's port checks
# -----------------------------------------------------------------------------
# The sign-off shift mode gives the functional ports their budgets on tck,
# counted from tck's mean arrival. The flow's mode times them on core_clk and
# ring_clk only, so hold from the ring inputs into the ring node, whose
# registers tck reaches about 60 ps after its mean, was never repaired (whole
# sign-off run of top-route-6: -57.7 ps at SS). The ECO adds shift's minimum
# delay on tck to the ring inputs, beside the flow's own, so that its hold
# repair sees those checks; the ring's budget leaves their setup over 1.6 ns
# to spare. Only the ring inputs get it: on the update inputs the same delay
# read -21.4 ps at FF on u_update_skid.tail_data[40] against a reference
# register 140 ps ahead of that flop's tck arrival, on a path whose setup on
# core_clk leaves no room, so that the hold repair of a first try stopped
# after one buffer; the sign-off shift run of top-route-6 named the ring
# inputs only. Only minimum
# delays are added: on tck, shift's maximum budgets would meet the crossing
# bounds of the flow's mode, which count them as data.
proc add_shift_port_checks {} {
  set outside [at_mean_arrival tck]
  set inputs [get_ports {ring_in_valid ring_in_data[*]}]
  set_input_delay {*}$outside -add_delay -min 0 $inputs
  puts "eco: shift's minimum input delay on tck added to [llength $inputs] ring inputs"
}

# -----------------------------------------------------------------------------
# Hold buffers on setup paths
# -----------------------------------------------------------------------------
# Hold repair puts its buffers on the shared part of a net whenever one of
# its loads needs the delay, so loads with setup misses and hold to spare
# can sit behind them (top-route-6: update_valid reached
# u_update_skid.tail_data[44] through 164 ps of hold buffers with 178 ps of
# hold slack at FF, and missed setup by 43.7 ps). For each setup path under
# the margin, a load that a hold buffer drives is moved to that buffer's
# input net. The move stays only if the load keeps the hold margin at every
# corner and its setup slack improves; otherwise it is undone. Returns the
# number of loads moved.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] \
                  && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}]
}

# The moves edit the database, whose callbacks keep the timer's graph in
# step. The timer's own connect_pin and disconnect_pin, and deleting the
# emptied buffer, stopped the timer on a failed assertion in its edge table
# on this database, so the emptied buffers stay in place, with no load.
proc move_load {pin net} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $net]
}

proc rehang_hold_buffers {setup_margin hold_margin {max_moves 400}} {
  set block [ord::get_db_block]
  set tried [dict create]
  set moved 0
  set undone 0
  set emptied 0
  while {$moved < $max_moves} {
    # The candidates are taken as names from the paths first: an edit
    # updates the timing, which frees the paths.
    set candidates {}
    foreach end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                   -slack_max $setup_margin -sort_by_slack] {
      # The path's pins from its start to its end
      set pins [lreverse [[$end path] pins]]
      for {set i 1} {$i < [llength $pins]} {incr i} {
        set load [lindex $pins $i]
        set driver [lindex $pins [expr {$i - 1}]]
        if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} {
          continue
        }
        set driver_iterm [sta::sta_to_db_pin $driver]
        if {$driver_iterm eq "NULL" || ![is_hold_buffer [$driver_iterm getInst]]} {
          continue
        }
        set key "[get_full_name $load] [[$driver_iterm getInst] getName]"
        if {![dict exists $tried $key]} {
          dict set tried $key 1
          lappend candidates [list [get_full_name $load] $driver_iterm]
        }
      }
    }
    set progress 0
    foreach candidate $candidates {
      lassign $candidate load_name driver_iterm
      set buffer [$driver_iterm getInst]
      set inputs {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        continue
      }
      set in_net  [[[lindex $inputs 0] getNet] getName]
      set out_net [[$driver_iterm getNet] getName]
      set setup_before [get_property [get_pins $load_name] slack_max]

      move_load $load_name $in_net
      set hold_after  [get_property [get_pins $load_name] slack_min]
      set setup_after [get_property [get_pins $load_name] slack_max]
      if {$hold_after < $hold_margin || $setup_after <= $setup_before} {
        move_load $load_name $out_net
        incr undone
        continue
      }
      puts [format "eco: %s moved ahead of %s (%s), setup %.1f to %.1f ps, hold %.1f ps" \
        $load_name [$buffer getName] [[$buffer getMaster] getName] $setup_before $setup_after $hold_after]
      incr moved
      set progress 1
      set loads 0
      foreach iterm [[$block findNet $out_net] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        incr emptied
      }
      if {$moved >= $max_moves} {
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  # The timer's worst-slack cache kept the emptied buffers' outputs at
  # -1157.6 ps on this database until the delays were invalidated.
  sta::delays_invalid
  puts "eco: $moved loads moved ahead of hold buffers, $undone moves undone, $emptied hold buffers left without a load"
  return $moved
}
