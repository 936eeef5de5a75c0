# =============================================================================
# port_paths.tcl
# Port paths on the port registers' new clock arrivals
# =============================================================================

# Stage 5_6_port_paths, after the port registers' clock branches moved
# (port_clock.tcl). The update skid buffer's registers are clocked 30 to 45 ps
# earlier there, which gives their inputs that much more hold in shift and
# takes as much setup from them in func. The delay cells that the earlier
# stages put on those inputs for shift's hold now cost setup that they no
# longer buy hold for. This stage, on the extraction of 5_5_port_clock and in
# the flow's mode with shift's port checks added as in 5_4_modes:
#   1. shortens delay cells on setup paths under 25 ps, one size at a time,
#      keeping 6 ps of hold on every path through the cell at both corners
#      (trim_delay_cells below). 25 ps, since the project's flat timing
#      counts the port budgets from the mean of every core register, the
#      slices' too, which lies about 20 ps after the top's own. Only cell
#      sizes change, so every net keeps its extracted parasitics; moving
#      loads ahead of hold buffers, as 5_4_modes did, takes them from the
#      nets that it touches even where the move is undone, and the timer
#      then read 16 ps of setup gained and 140 ps of hold TNS lost that no
#      layout held (a trial on top-route-8's database);
#   2. mends hold misses as 5_4_modes does, with two changes learnt from
#      top-route-8: an endpoint that a cell did not mend is taken again in the
#      next pass on its current worst path instead of being given up, and a
#      new cell keeps 20 ps of setup at its input;
#   3. repairs setup, legalises the new and resized cells with every other
#      cell locked, and routes the changed nets.
# Ahead of these, a long net on a setup miss gets a repeater (split_long_wires
# below).
# Reads build/mgt_top/5_5_port_clock.odb and its extraction, writes
# build/mgt_top/5_6_port_paths.odb and its extraction.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/eco_route.tcl
source flow/scripts/hold_cells.tcl
source flow/mgt_top/eco_util.tcl

file mkdir $build/reports
set report $build/reports/5_6_port_paths_timing.txt
file delete $report

read_db $build/5_5_port_clock.odb
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
# The SDC measures the registers' mean clock arrival, so the extraction is
# read ahead of it and again after it. A placement estimate ahead of the
# extraction would time the changed nets better, but insert_buffer then
# stops on an inconsistent parasitics state (EST-0104), so the nets that the
# repair changes are timed on their pin loads. The delay cells stand beside
# the pin that they delay, which keeps those nets short.
proc extract_corners {database spef} {
  global corners
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

set input_spef $build/reports/5_5_port_clock.spef
set_parasitics
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_constraints

# Shift's minimum delay on tck, on every functional input. Only minimum
# delays are added: on tck, shift's maximum budgets would meet the crossing
# bounds of the flow's mode, which count them as data.
proc add_all_shift_port_checks {} {
  set outside [at_mean_arrival tck]
  set inputs [get_ports {ring_in_valid ring_in_data[*] update_valid update_data[*]
                         lookup_valid lookup_data[*] copy0_ready copy1_ready}]
  set_input_delay {*}$outside -add_delay -min 0 $inputs
  puts "port paths: shift's minimum input delay on tck added to [llength $inputs] functional inputs"
}
add_all_shift_port_checks
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
report_corner_slacks port_paths_start $report

proc worst_slacks {} {
  global corners
  set setup [sta::worst_slack -scene slow -max]
  set hold 1e9
  foreach corner $corners {
    set hold [expr {min($hold, [sta::worst_slack -scene $corner -min])}]
  }
  return [list $setup $hold [sta::max_slew_violation_count]]
}

# Worst setup slack of the registers at SS: sta::worst_slack gives the scan
# lockup latches' 0.0 ps (time borrowing) once the registers are under it.
proc worst_register_setup {} {
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -sort_by_slack] {
    set iterm [sta::sta_to_db_pin [$end pin]]
    if {$iterm ne "NULL" && [regexp {^(DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    return [sta::time_sta_ui [$end slack]]
  }
  return 1e9
}

lassign [worst_slacks] setup_slack hold_slack slew_misses
set setup_slack [expr {min($setup_slack, [worst_register_setup])}]
puts [format "STAGE %s port paths start: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $level $setup_slack $hold_slack $slew_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0} {
  puts "STAGE $level port paths nothing to repair"
  file copy -force $build/5_5_port_clock.odb $build/5_6_port_paths.odb
  file copy -force $input_spef $build/reports/5_6_port_paths.spef
  exit 0
}

# -----------------------------------------------------------------------------
# Hold at the endpoints' own input pins
# -----------------------------------------------------------------------------
# Delay cells from the shortest to the longest. BUFx2 is the shortest step;
# the HB cells are freed as in the ECO rounds.
set ::port_hold_cells [list BUFx2_ASAP7_75t_$tag HB1xp67_ASAP7_75t_$tag HB2xp67_ASAP7_75t_$tag \
                         HB3xp67_ASAP7_75t_$tag HB4xp67_ASAP7_75t_$tag]
set ::port_hold_count 0
set ::port_hold_prefix port_path_hold

proc pin_slack {name property} {
  return [get_property [get_pins $name] $property]
}

# The pins of a path from its start to its end, as names with their
# direction and whether each is a register's clock pin: an edit updates the
# timing, which frees the path objects. A port's name is no pin's name, so
# these are read here, on the objects.
proc path_pin_names {end} {
  set names {}
  foreach pin [lreverse [[$end path] pins]] {
    lappend names [list [get_full_name $pin] [get_property $pin direction] \
                     [get_property $pin is_register_clock]]
  }
  return $names
}

# Puts a delay cell ahead of one load pin, beside the pin's cell.
proc insert_delay {load cell} {
  set iterm [sta::sta_to_db_pin [get_pins $load]]
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set n [incr ::port_hold_count]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location [list $x $y] \
    -buffer_name $::port_hold_prefix$n -net_name ${::port_hold_prefix}_net$n
  # The new cell is the load's driver now, whatever name it was given.
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  error "port paths: no driver on $load after inserting $cell"
}

# Mends the hold misses under hold_margin, at both corners, one endpoint at
# a time from the worst. The delay goes ahead of the input pin on the
# endpoint's worst hold path with the most setup slack, which is the port's
# own branch where the endpoint's setup comes from elsewhere. The cell is
# sized up, and a second one put ahead of it, until the endpoint meets the
# margin, as long as the new cell's input keeps setup_margin; a cell that
# breaks it is sized down, or bypassed (its load moved back, the cell left
# without a load) when the shortest breaks it too. An endpoint that its
# cells did not mend is taken again in the next pass, on the worst hold path
# that it has then (in top-route-8 the first cell often moved the worst path
# to another branch, and the later cells went on the old one). Returns the
# cells placed.
proc repair_port_hold {hold_margin setup_margin {max_cells 800} {max_chain 3} {passes 5}} {
  set cells $::port_hold_cells
  set placed 0
  set bypassed 0
  set given_up {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                   -slack_max $hold_margin -sort_by_slack] {
      lappend ends [list [get_full_name [$end pin]] [path_pin_names $end]]
    }
    puts "port paths: hold pass $pass, [llength $ends] endpoints under $hold_margin ps"
    set progress 0
    foreach item $ends {
      lassign $item endpoint pins
      if {[dict exists $given_up $endpoint]} {
        continue
      }
      if {[pin_slack $endpoint slack_min] >= $hold_margin} {
        continue
      }
      # Input pins of the path's data part: the pins run from the launch
      # clock's source, so those up to the launching register's clock pin
      # are the clock tree's. In the flow's mode tck also reaches data pins
      # through the test clock gates, which leaves the tree's pins between
      # those gates and the clock muxes with a setup slack of their own
      # (about 1,100 ps); a delay cell there moved the clock of every
      # register on the branch and mended no hold (a trial on top-route-16's
      # 5_5_port_clock database: 30 cells ahead of one clock buffer, with
      # the endpoints' hold unchanged).
      set first 1
      for {set i 0} {$i < [llength $pins]} {incr i} {
        if {[lindex $pins $i 2]} {
          set first [expr {$i + 1}]
        }
      }
      set best {}
      set best_setup -1e9
      foreach entry [lrange $pins $first end] {
        lassign $entry name direction
        if {$direction ne "input"} {
          continue
        }
        set pin [get_pins $name]
        if {[get_property $pin is_clock]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup > $best_setup} {
          set best $name
          set best_setup $setup
        }
      }
      if {$best eq "" || $best_setup < $setup_margin + 10} {
        dict set given_up $endpoint 1
        puts [format "port paths: %s hold %.1f ps left, best input pin %s has %.1f ps of setup" \
          $endpoint [pin_slack $endpoint slack_min] $best $best_setup]
        continue
      }
      set load $best
      set chain 0
      while {$chain < $max_chain && $placed < $max_cells} {
        set through_before [pin_slack $load slack_min]
        set net [[[sta::sta_to_db_pin [get_pins $load]] getNet] getName]
        set index 0
        set buffer [insert_delay $load [lindex $cells $index]]
        incr placed
        incr chain
        set input [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction==input"]]
        while {1} {
          set hold  [pin_slack $endpoint slack_min]
          set setup [pin_slack $input slack_max]
          if {$setup < $setup_margin} {
            if {$index > 0} {
              incr index -1
              replace_cell $buffer [lindex $cells $index]
              continue
            }
            # The shortest cell breaks setup: bypass it.
            move_load $load $net
            incr bypassed
            set chain $max_chain
            dict set given_up $endpoint 1
            break
          }
          if {$hold >= $hold_margin || $index == [llength $cells] - 1} {
            break
          }
          incr index
          replace_cell $buffer [lindex $cells $index]
          set hold_up  [pin_slack $endpoint slack_min]
          set setup_up [pin_slack $input slack_max]
          if {$setup_up < $setup_margin} {
            incr index -1
            replace_cell $buffer [lindex $cells $index]
            set chain $max_chain
            break
          }
        }
        set hold [pin_slack $endpoint slack_min]
        # A cell that gains the hold paths through its load nothing is
        # bypassed, and the endpoint given up: a longer chain there would
        # gain nothing either.
        set gain [expr {[pin_slack $load slack_min] - $through_before}]
        if {![dict exists $given_up $endpoint] && $gain < 0.5} {
          move_load $load $net
          incr bypassed
          dict set given_up $endpoint 1
          puts [format "port paths: %s ahead of %s gained %.1f ps of hold through it, bypassed (%s)" \
            $buffer $load $gain $endpoint]
          break
        }
        puts [format "port paths: %s ahead of %s (%s), hold %.1f ps, setup at its input %.1f ps" \
          $buffer $load [lindex $cells $index] $hold [pin_slack $input slack_max]]
        if {![dict exists $given_up $endpoint]} {
          set progress 1
        }
        if {$hold >= $hold_margin} {
          break
        }
        # A second cell ahead of the first
        set load $input
      }
      if {$placed >= $max_cells} {
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  sta::delays_invalid
  set left [llength [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                       -slack_max $hold_margin]]
  puts "port paths: $placed delay cells placed, $bypassed bypassed, $left endpoints left under $hold_margin ps"
  return $placed
}


# -----------------------------------------------------------------------------
# Delay cells that cost setup and no longer buy hold
# -----------------------------------------------------------------------------
# Hold buffers of the flow (hold<n>) and delay cells of 5_4_modes and of this
# stage (port_hold<n>, port_path_hold<n>).
proc is_delay_cell {inst} {
  expr {[regexp {^(hold|port_hold|port_path_hold)[0-9]+$} [$inst getName]] \
          && [lsearch -exact $::port_hold_cells [[$inst getMaster] getName]] >= 0}
}

# For each setup endpoint under setup_margin, from the worst, the delay cells
# on its worst path are made one size shorter at a time, the longest first,
# until the endpoint meets the margin. A step stays only if every hold path
# through the cell keeps hold_margin at both corners (the cell output's
# minimum slack); otherwise the cell goes back to its size. Returns the
# number of steps kept.
proc trim_delay_cells {setup_margin hold_margin {passes 3}} {
  set sizes $::port_hold_cells
  set steps 0
  set undone 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $setup_margin -sort_by_slack] {
      set cells {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [is_delay_cell [$iterm getInst]]} {
          lappend cells [[$iterm getInst] getName]
        }
      }
      if {[llength $cells]} {
        lappend ends [list [get_full_name [$end pin]] $cells]
      }
    }
    puts "port paths: trim pass $pass, [llength $ends] setup endpoints under $setup_margin ps through delay cells"
    set progress 0
    foreach item $ends {
      lassign $item endpoint cells
      if {[pin_slack $endpoint slack_max] >= $setup_margin} {
        continue
      }
      set ranked {}
      foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        lappend ranked [list $name [lsearch -exact $sizes [[$inst getMaster] getName]]]
      }
      foreach entry [lsort -integer -decreasing -index 1 $ranked] {
        set name [lindex $entry 0]
        set inst [[ord::get_db_block] findInst $name]
        set output [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
        while {[pin_slack $endpoint slack_max] < $setup_margin} {
          set index [lsearch -exact $sizes [[$inst getMaster] getName]]
          if {$index <= 0} {
            break
          }
          replace_cell $name [lindex $sizes [expr {$index - 1}]]
          if {[pin_slack $output slack_min] < $hold_margin} {
            replace_cell $name [lindex $sizes $index]
            incr undone
            break
          }
          incr steps
          set progress 1
        }
        if {[pin_slack $endpoint slack_max] >= $setup_margin} {
          break
        }
      }
      puts [format "port paths: %s setup %.1f ps after trimming" $endpoint [pin_slack $endpoint slack_max]]
    }
    if {!$progress} {
      break
    }
  }
  sta::delays_invalid
  puts "port paths: $steps delay cell steps shorter, $undone undone for hold"
  return $steps
}

# -----------------------------------------------------------------------------
# Placement and connections before the repair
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
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# -----------------------------------------------------------------------------
# Long wires on setup misses
# -----------------------------------------------------------------------------
# The whole sign-off run of top-route-9 missed setup at SS on two paths from
# copy0_ready into u_regfile.copies_event, which cross the slice row from the
# copy logic in the south band to the register file in the north band: their
# last net ran 132 um from wire14964 (in the channel at x 346 um) to the AND
# gate beside the register, took 51 ps and reached the gate with a 155 ps
# slew, which made the gate take 52 ps. The stock setup repair of this stage
# mended them on its estimate, where the nets that the hold repair touched
# had lost their parasitics, and routing gave the loss back (-17.0 ps).
# Here, on the extraction and before any other edit, a net on the worst
# path of a setup miss that takes more than 30 ps from its driver to a single
# load, with 20 ps of hold at that load, gets a BUFx12f midway along the
# route that it is likely to take: upright first through a channel, then
# across the band. A point over a slice, where the top has no rows, is
# avoided by taking the other corner, or the net is left alone.
proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc route_midpoint {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set half [expr {$length / 2.0}]
  # Upright first, then across; then across first, then upright.
  foreach order {upright across} {
    if {$order eq "upright"} {
      set leg [expr {abs($y1 - $y0)}]
      if {$half <= $leg} {
        set point [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $half}]]
      } else {
        set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($half - $leg)}] $y1]
      }
    } else {
      set leg [expr {abs($x1 - $x0)}]
      if {$half <= $leg} {
        set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $half}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($half - $leg)}]]
      }
    }
    if {![inside_block {*}$point]} {
      return $point
    }
  }
  return {}
}

proc pin_arrival_max {pin} {
  set worst -1e9
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc split_long_wires {wire_limit hold_margin} {
  global tag
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Names first: a slack query starts a new search, which frees the paths.
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                 -slack_max 0 -sort_by_slack] {
    # Lockup latches read 0 ps where they borrow time: not a miss.
    set iterm [sta::sta_to_db_pin [$end pin]]
    if {$iterm ne "NULL" && [regexp {^(DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach pin [lreverse [[$end path] pins]] {
      lappend pins [list [get_full_name $pin] [get_property $pin direction]]
    }
    lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $pins]
  }
  set nets {}
  foreach item $ends {
    lassign $item endpoint slack pins
    for {set i 1} {$i < [llength $pins]} {incr i} {
      lassign [lindex $pins $i] load_name load_direction
      lassign [lindex $pins [expr {$i - 1}]] driver_name driver_direction
      if {$load_direction ne "input" || $driver_direction ne "output"} {
        continue
      }
      set load [get_pins $load_name]
      set driver [get_pins $driver_name]
      set delay [expr {[pin_arrival_max $load] - [pin_arrival_max $driver]}]
      if {$delay <= $wire_limit} {
        continue
      }
      set load_iterm [sta::sta_to_db_pin $load]
      set driver_iterm [sta::sta_to_db_pin $driver]
      if {$load_iterm eq "NULL" || $driver_iterm eq "NULL"} {
        continue
      }
      set net [$load_iterm getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
      }
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      set hold [get_property $load slack_min]
      if {$hold < $hold_margin} {
        puts [format "port paths: %s takes %.1f ps to %s, but keeps only %.1f ps of hold" \
          [$net getName] $delay $load_name $hold]
        continue
      }
      dict set nets [$net getName] [list $load_name $driver_iterm $delay $slack $endpoint]
    }
  }
  set placed 0
  dict for {name item} $nets {
    lassign $item load driver_iterm delay slack endpoint
    set load_iterm [sta::sta_to_db_pin [get_pins $load]]
    set box0 [[$driver_iterm getInst] getBBox]
    set box1 [[$load_iterm getInst] getBBox]
    set x0 [expr {([$box0 xMin] + [$box0 xMax]) / 2}]
    set y0 [expr {([$box0 yMin] + [$box0 yMax]) / 2}]
    set x1 [expr {([$box1 xMin] + [$box1 xMax]) / 2}]
    set y1 [expr {([$box1 yMin] + [$box1 yMax]) / 2}]
    set point [route_midpoint $x0 $y0 $x1 $y1]
    if {![llength $point]} {
      puts "port paths: $name: both routes' midpoints lie over a slice, left alone"
      continue
    }
    lassign $point x y
    incr placed
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$tag -load_pins [get_pins $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_path_repeater$placed -net_name port_path_repeater_net$placed
    set line [format "port paths: %s took %.1f ps to %s (setup %.1f ps at %s): repeater at (%.1f, %.1f)" \
      $name $delay $load $slack $endpoint [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts $line
    append_report $::report $line
  }
  sta::delays_invalid
  return $placed
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Margins as in the ECO rounds: 25 ps of setup for the moves, 10 ps of hold
# for a moved load. A delay cell keeps 10 ps of setup at its input, and the
# hold margin of 6 ps stands for the typical corner, which the flow does not
# load and sign-off times with a reference register of its own.
set_max_fanout 8 [current_design]
free_hold_cells
puts [format "STAGE %s port paths start: register setup %.1f ps" $level [worst_register_setup]]
set repeaters [split_long_wires 30 20]
puts "STAGE $level port paths long-wire repeaters $repeaters"
trim_delay_cells 25 6
report_corner_slacks port_paths_trimmed $report
repair_port_hold 6 20
# A second round for the endpoints still under 3 ps, with 3 ps of hold and
# 10 ps of setup at the new cell's input: at 2.75 ps of setup at SS for each
# ps of hold at FF, the first round's margins need 20 ps of setup plus 2.75
# times the hold to mend, and gave up on endpoints that a smaller margin
# closes (top-route-9: the whole sign-off run's FF misses of -0.2 to -2.8 ps
# kept 13 to 30 ps of setup). The new cells stand beside their loads, so
# their nets are short; in top-route-9 the routed hold at FF (-9.8 ps) came
# out no worse than the stage's estimates (-10.5 ps after the delay cells,
# -15.1 ps after the setup repair).
repair_port_hold 3 10
report_corner_slacks port_paths_hold $report
if {[worst_register_setup] < 0} {
  if {[catch {without_hold_cells {repair_timing -setup -setup_margin 10 -repair_tns 100 \
                -max_utilization 80 -skip_buffer_removal}} message]} {
    puts "port paths setup repair stopped: $message"
  }
  trim_delay_cells 25 6
  repair_port_hold 6 20
  repair_port_hold 3 10
}
if {[sta::max_slew_violation_count] > 0} {
  if {[catch {without_hold_cells {repair_design -slew_margin 20 -max_utilization 80}} message]} {
    puts "port paths slew repair stopped: $message"
  }
}
puts [format "STAGE %s port paths repaired: register setup %.1f ps" $level [worst_register_setup]]
report_corner_slacks port_paths_repaired $report

# -----------------------------------------------------------------------------
# Legalisation of the new and resized cells
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] \
        && [lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
set after [net_keys]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $old_insts]}]
puts "STAGE $level port paths changed nets $changed new cells $new_cells"
global_route -end_incremental -congestion_report_file $build/reports/5_6_congestion.rpt

filler_placement [list \
  DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
  DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
  FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
check_placement -verbose
global_connect
check_supplies

if {$changed == 0} {
  puts "STAGE $level port paths repair changed no net"
  file copy -force $build/5_5_port_clock.odb $build/5_6_port_paths.odb
  file copy -force $input_spef $build/reports/5_6_port_paths.spef
  exit 0
}

eco_detailed_route \
  -output_drc $build/reports/5_6_port_paths_drc.rpt \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/5_6_antennas.txt]

puts [format "STAGE %s port paths utilization %.1f%%" $level [utilization_without_fill]]
puts [format "STAGE %s port paths instances %d" $level [llength [$block getInsts]]]
puts "STAGE $level port paths DRC violations $violations"
puts "STAGE $level port paths antenna nets $antennas"
if {$violations > 0} {
  write_db $build/5_6_port_paths-failed.odb
  error "$level: the port paths' repair left $violations routing violations, see $build/reports/5_6_port_paths_drc.rpt"
}
write_stage 5_6_port_paths

# -----------------------------------------------------------------------------
# Slack on the new extraction
# -----------------------------------------------------------------------------
extract_corners $build/5_6_port_paths.odb $build/reports/5_6_port_paths.spef
report_corner_slacks port_paths $report
lassign [worst_slacks] setup_slack hold_slack slew_misses
set setup_slack [expr {min($setup_slack, [worst_register_setup])}]
puts [format "STAGE %s port paths routed: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $level $setup_slack $hold_slack $slew_misses]
puts [format "STAGE %s 5_6_port_paths %d s" $level [expr {[clock seconds] - $stage_start}]]
