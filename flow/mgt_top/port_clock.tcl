# =============================================================================
# port_clock.tcl
# Port registers' clock branches on the routed database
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
# behind those leaves.
#
# Rule: a buffer of the core clock tree that drives leaf buffers of port
# registers (registers that an input port reaches through logic alone) and
# stands more than 60 um from the centre of its loads moves to that centre,
# and a repeater goes midway on its input wire where that wire would be longer
# than 60 um. Only the moved buffer's two nets and the repeater's net change;
# the new cells are legalised with every other cell locked, those nets are
# routed again, and the result is extracted for the next stage, which mends
# the data paths on the new clock arrivals.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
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
foreach corner $corners {
  read_spef -corner $corner $input_spef
}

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

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental

set moved 0
set moved_names {}
dict for {name branch} $branches {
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
  if {[llength [$input getITerms]] == 2 && $feed_length > $limit} {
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
if {$moved == 0} {
  error "port_clock.tcl: no port register's clock branch stands over 60 um from its leaves"
}

# -----------------------------------------------------------------------------
# Legalisation and routing of the changed nets
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $moved_names || [string match port_clock_repeater_* $name]} {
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

set changed 0
foreach name $moved_names {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match port_clock_repeater_* [$inst getName]]} {
    foreach pin {A Y} {
      set wire [[[$inst findITerm $pin] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr changed
      }
    }
  }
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

detailed_route \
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
