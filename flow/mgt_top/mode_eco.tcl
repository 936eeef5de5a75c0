# =============================================================================
# mode_eco.tcl
# Repair of the sign-off modes' port checks on the top's routed database
# =============================================================================

# The flow times the top in its own mode, which gives the functional ports
# their budgets on core_clk and ring_clk only. The sign-off shift mode gives
# them the same budgets on tck, counted from tck's mean arrival, so the hold
# checks from the update, lookup and copy-ready inputs on tck were never
# repaired: the whole sign-off run of top-route-7 found shift hold at -26.0
# ps at SS, -26.8 ps at TT and -32.2 ps at FF on those inputs, while the
# same endpoints kept up to 130 ps of func setup at SS. The stock hold repair
# stops once its worst endpoint cannot be mended, and one input on a setup
# path stopped it after one buffer.
#
# This stage adds shift's zero minimum delay on tck to every functional
# input, as the ECO rounds do for the ring inputs, so that the flow's timing
# shows shift's port hold beside func's setup and hold at both corners. It
# then
#   1. moves setup-critical loads ahead of the hold buffers that delay them,
#      now judged against shift's hold too (eco_util.tcl);
#   2. mends each hold miss at an input pin of its own path, the one with the
#      most setup slack, with a delay cell sized until the hold margin is
#      met at both corners, and bypassed again where the setup margin would
#      break (repair_port_hold below);
#   3. legalises the new cells and routes the changed nets, as an ECO round.
# Reads build/mgt_top/5_3_eco.odb and the extraction of the ECO's last round,
# writes build/mgt_top/5_4_modes.odb and its extraction.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/eco_route.tcl
source flow/scripts/hold_cells.tcl
source flow/mgt_top/eco_util.tcl

file mkdir $build/reports
set report $build/reports/5_4_modes_timing.txt
file delete $report

read_db $build/5_3_eco.odb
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

set input_spef $build/reports/5_3_eco.spef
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
  puts "modes: shift's minimum input delay on tck added to [llength $inputs] functional inputs"
}
add_all_shift_port_checks
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
report_corner_slacks modes_start $report

proc worst_slacks {} {
  global corners
  set setup [sta::worst_slack -scene slow -max]
  set hold 1e9
  foreach corner $corners {
    set hold [expr {min($hold, [sta::worst_slack -scene $corner -min])}]
  }
  return [list $setup $hold [sta::max_slew_violation_count]]
}

lassign [worst_slacks] setup_slack hold_slack slew_misses
puts [format "STAGE %s modes start: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $level $setup_slack $hold_slack $slew_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0} {
  puts "STAGE $level modes nothing to repair"
  file copy -force $build/5_3_eco.odb $build/5_4_modes.odb
  file copy -force $input_spef $build/reports/5_4_modes.spef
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

proc pin_slack {name property} {
  return [get_property [get_pins $name] $property]
}

# The pins of a path from its start to its end, as names: an edit updates
# the timing, which frees the path objects.
proc path_pin_names {end} {
  set names {}
  foreach pin [lreverse [[$end path] pins]] {
    lappend names [list [get_full_name $pin] [get_property $pin direction]]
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
    -buffer_name port_hold$n -net_name port_hold_net$n
  # The new cell is the load's driver now, whatever name it was given.
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  error "modes: no driver on $load after inserting $cell"
}

# Mends the hold misses under hold_margin, at both corners, one endpoint at
# a time from the worst. The delay goes ahead of the input pin on the
# endpoint's worst hold path with the most setup slack, which is the port's
# own branch where the endpoint's setup comes from elsewhere. The cell is
# sized up, and a second one put ahead of it, until the endpoint meets the
# margin, as long as the new cell's input keeps setup_margin; a cell that
# breaks it is sized down, or bypassed (its load moved back, the cell left
# without a load) when the shortest breaks it too. Returns the cells placed.
proc repair_port_hold {hold_margin setup_margin {max_cells 800} {max_chain 3}} {
  set cells $::port_hold_cells
  set placed 0
  set bypassed 0
  set given_up {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                   -slack_max $hold_margin -sort_by_slack] {
      lappend ends [list [get_full_name [$end pin]] [path_pin_names $end]]
    }
    puts "modes: hold pass $pass, [llength $ends] endpoints under $hold_margin ps"
    set progress 0
    foreach item $ends {
      lassign $item endpoint pins
      if {[dict exists $given_up $endpoint]} {
        continue
      }
      if {[pin_slack $endpoint slack_min] >= $hold_margin} {
        continue
      }
      # Input pins of the path's cells, clock pins and the start excluded.
      set best {}
      set best_setup -1e9
      foreach entry [lrange $pins 1 end] {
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
        puts [format "modes: %s hold %.1f ps left, best input pin %s has %.1f ps of setup" \
          $endpoint [pin_slack $endpoint slack_min] $best $best_setup]
        continue
      }
      set load $best
      set chain 0
      while {$chain < $max_chain && $placed < $max_cells} {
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
        puts [format "modes: %s ahead of %s (%s), hold %.1f ps, setup at its input %.1f ps" \
          $buffer $load [lindex $cells $index] $hold [pin_slack $input slack_max]]
        if {$hold >= $hold_margin} {
          set progress 1
          break
        }
        # A second cell ahead of the first
        set load $input
      }
      if {[pin_slack $endpoint slack_min] < $hold_margin} {
        dict set given_up $endpoint 1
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
  puts "modes: $placed delay cells placed, $bypassed bypassed, [dict size $given_up] endpoints left under the margin"
  return $placed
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
# Repair
# -----------------------------------------------------------------------------
# Margins as in the ECO rounds: 25 ps of setup for the moves, 10 ps of hold
# for a moved load. A delay cell keeps 10 ps of setup at its input, and the
# hold margin of 6 ps stands for the typical corner, which the flow does not
# load and sign-off times with a reference register of its own.
set_max_fanout 8 [current_design]
free_hold_cells
if {$setup_slack < 25} {
  rehang_hold_buffers 25 10
  report_corner_slacks modes_rehung $report
}
repair_port_hold 6 10
report_corner_slacks modes_hold $report
lassign [worst_slacks] setup_slack hold_slack slew_misses
if {$setup_slack < 0} {
  if {[catch {without_hold_cells {repair_timing -setup -setup_margin 10 -repair_tns 100 \
                -max_utilization 80 -skip_buffer_removal}} message]} {
    puts "modes setup repair stopped: $message"
  }
  repair_port_hold 6 10
}
if {[sta::max_slew_violation_count] > 0} {
  if {[catch {without_hold_cells {repair_design -slew_margin 20 -max_utilization 80}} message]} {
    puts "modes slew repair stopped: $message"
  }
}
report_corner_slacks modes_repaired $report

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
puts "STAGE $level modes changed nets $changed new cells $new_cells"
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt

filler_placement [list \
  DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
  DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
  FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
check_placement -verbose
global_connect
check_supplies

if {$changed == 0} {
  puts "STAGE $level modes repair changed no net"
  file copy -force $build/5_3_eco.odb $build/5_4_modes.odb
  file copy -force $input_spef $build/reports/5_4_modes.spef
  exit 0
}

eco_detailed_route \
  -output_drc $build/reports/5_4_modes_drc.rpt \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/5_4_antennas.txt]

puts [format "STAGE %s modes utilization %.1f%%" $level [utilization_without_fill]]
puts [format "STAGE %s modes instances %d" $level [llength [$block getInsts]]]
puts "STAGE $level modes DRC violations $violations"
puts "STAGE $level modes antenna nets $antennas"
if {$violations > 0} {
  write_db $build/5_4_modes-failed.odb
  error "$level: the modes' repair left $violations routing violations, see $build/reports/5_4_modes_drc.rpt"
}
write_stage 5_4_modes

# -----------------------------------------------------------------------------
# Slack on the new extraction
# -----------------------------------------------------------------------------
extract_corners $build/5_4_modes.odb $build/reports/5_4_modes.spef
report_corner_slacks modes $report
lassign [worst_slacks] setup_slack hold_slack slew_misses
puts [format "STAGE %s modes routed: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $level $setup_slack $hold_slack $slew_misses]
puts [format "STAGE %s 5_4_modes %d s" $level [expr {[clock seconds] - $stage_start}]]
