# =============================================================================
# eco.tcl
# Timing repair on the routed database, on extracted parasitics
# =============================================================================

# Global-route parasitics miss the routed ones by tens of ps on the top's
# clock and hold paths (run top-route-3), so what detailed routing leaves is
# repaired here, on extracted parasitics: slew, hold and setup. Unchanged
# cells stay where they are; only new and resized cells are legalised, and
# only the nets whose pins changed or moved lose their wires and are routed
# again. A database with nothing to repair is written unchanged.
#
# The repair works in rounds, each in a process of its own that reads the
# database of the round before and ends with it routed and extracted again.
# The nets that a round changes have no parasitics until they are routed, so
# the repair sees them through wire-load estimates; in top-route-6, 10 pins
# that one round had met came out up to 432 ps slow once routed, and setup
# lost 34 ps. A later round repairs on the new extraction. The top gets up
# to two rounds, the slice one. This file is the driver when ECO_ROUND is
# unset, and a round when it names one.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/eco_route.tcl
source flow/scripts/hold_cells.tcl

file mkdir $build/reports
set report $build/reports/5_3_eco_timing.txt

# -----------------------------------------------------------------------------
# Driver
# -----------------------------------------------------------------------------
if {![info exists ::env(ECO_ROUND)]} {
  file delete $report
  set rounds [expr {$level eq "mgt_top" ? 2 : 1}]
  set database $build/5_2_route.odb
  set spef {}
  for {set round 1} {$round <= $rounds} {incr round} {
    file delete $build/reports/5_3_eco_round$round.status $build/reports/5_3_eco_no_access.txt
    # A round that ends with status 3 stopped in detailed routing on DRT-1231
    # and runs again (eco_route.tcl).
    for {set attempt 1} {1} {incr attempt} {
      set failed [catch {
        exec env ECO_ROUND=$round ECO_INPUT=$database ECO_INPUT_SPEF=$spef ECO_LAST=[expr {$round == $rounds}] \
          openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/scripts/eco.tcl \
          >@ stdout 2>@ stderr
      } message options]
      if {!$failed} {
        break
      }
      set code [dict get $options -errorcode]
      if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt >= 4} {
        error "$level: ECO round $round failed: $message"
      }
      puts "STAGE $level eco round $round run $attempt stopped on DRT-1231, runs again"
    }
    set in [open $build/reports/5_3_eco_round$round.status]
    set status [string trim [read $in]]
    close $in
    puts "STAGE $level eco round $round $status"
    if {$status eq "unchanged"} {
      break
    }
    set database $build/5_3_eco_round$round.odb
    set spef $build/reports/5_3_eco_round$round.spef
    if {$status eq "met"} {
      break
    }
  }
  file copy -force $database $build/5_3_eco.odb
  if {$spef ne ""} {
    file copy -force $spef $build/reports/5_3_eco.spef
  }
  puts [format "STAGE %s 5_3_eco %d s" $level [expr {[clock seconds] - $stage_start}]]
  exit 0
}

# -----------------------------------------------------------------------------
# Round
# -----------------------------------------------------------------------------
set round $::env(ECO_ROUND)
set status_file $build/reports/5_3_eco_round$round.status
proc write_status {status} {
  global status_file
  set out [open $status_file w]
  puts $out $status
  close $out
}

read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it
# runs in a process of its own on the database as written (extract.tcl).
# The SDC measures the registers' mean clock arrival, so the parasitics are
# read ahead of it and again after it.
proc extract_corners {database spef} {
  global corners
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

set_parasitics
if {$::env(ECO_INPUT_SPEF) eq ""} {
  set input_spef $build/reports/5_3_eco_routed.spef
  extract_corners $::env(ECO_INPUT) $input_spef
} else {
  set input_spef $::env(ECO_INPUT_SPEF)
  foreach corner $corners {
    read_spef -corner $corner $input_spef
  }
}
set ::clock_tree_built 1
read_constraints
if {$level eq "mgt_top"} {
  source flow/mgt_top/eco_util.tcl
  add_shift_port_checks
}
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
report_corner_slacks eco_round${round}_start $report

set setup_slack [sta::worst_slack -scene slow -max]
set hold_slack  [tcl::mathfunc::min [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "STAGE %s eco round %d: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $level $round $setup_slack $hold_slack $slew_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0} {
  puts "STAGE $level eco nothing to repair"
  write_status unchanged
  exit 0
}

# -----------------------------------------------------------------------------
# Placement and connections before the repair
# -----------------------------------------------------------------------------
# Each net is keyed by its pins with their cells' masters and locations. A
# net whose key changes lost a pin, gained one, or has a cell that moved or
# was resized, and is routed again.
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

# Routing layers as in the global-routing stage
if {$level eq "mgt_slice"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

remove_fillers
global_route -start_incremental
set before [net_keys]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# -----------------------------------------------------------------------------
# Clock alignment
# -----------------------------------------------------------------------------
# At the top the clock groups are aligned again on the routed parasitics
# (flow/mgt_top/clock_eco.tcl), in the first round, ahead of the repairs,
# which then see the clock as it will be routed. The slices' mean insertion
# delay at SS is that of their view (run slice-final-2).
if {$level eq "mgt_top" && $round == 1} {
  source flow/mgt_top/clock_balance.tcl
  source flow/mgt_top/clock_tree.tcl
  source flow/mgt_top/clock_eco.tcl
  align_clocks_routed 238.5 BUFx12_ASAP7_75t_$tag
  report_corner_slacks eco_round${round}_aligned $report
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Slew first, where routing left pins over the slow corner's limit (18 at
# the top in the whole sign-off run of top-route-4), then hold, with the HB
# hold cells freed at the top as in the earlier stages, for hold repair only
# (hold_cells.tcl). Setup follows with
# the same utilisation limit as before, and hold again, since upsizing for
# setup took hold from -2.5 ps to -28.8 ps at SS in top-route-6's ECO.
#
# The top's setup margin covers what routing the changed nets again takes
# back: top-route-4 repaired to +5.5 ps and ended at -18.1 ps, top-route-6
# to 0.0 ps and ended at -34.4 ps. Its slew margin is 20% for the same
# reason. Ahead of all that, loads with setup misses and hold to spare are
# moved ahead of the hold buffers that delay them (eco_util.tcl).
set_max_fanout 8 [current_design]
set setup_margin 5
set slew_margin  10
if {$level eq "mgt_top"} {
  free_hold_cells
  set setup_margin 25
  set slew_margin  20
  if {$setup_slack < $setup_margin} {
    rehang_hold_buffers $setup_margin 10
    report_corner_slacks eco_round${round}_rehung $report
  }
}
if {$slew_misses > 0} {
  if {[catch {without_hold_cells {repair_design -slew_margin $slew_margin -max_utilization 80}} message]} {
    puts "eco slew repair stopped: $message"
  }
  puts "STAGE $level eco slew misses after repair [sta::max_slew_violation_count]"
}
proc repair_hold {} {
  set hold [tcl::mathfunc::min [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
  if {$hold < 0} {
    if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 20} message]} {
      puts "eco hold repair stopped: $message"
    }
  }
}
repair_hold
# Buffer removal crashed the setup repair on the top's extracted parasitics
# (signal 11 in estimateSlewsAfterBufferRemoval, run top-route-4), so it is
# skipped here.
if {[sta::worst_slack -scene slow -max] < $setup_margin} {
  if {[catch {without_hold_cells {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
                -max_utilization 80 -skip_buffer_removal}} message]} {
    puts "eco setup repair stopped: $message"
  }
  if {$level eq "mgt_top"} {
    repair_hold
  }
}
report_corner_slacks eco_round${round}_repaired $report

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
puts "STAGE $level eco changed nets $changed new cells $new_cells"
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

filler_placement [list \
  DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
  DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
  FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
check_placement -verbose
global_connect
check_supplies

if {$changed == 0} {
  puts "STAGE $level eco repair changed no net"
  write_status unchanged
  exit 0
}

eco_detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/5_3_antennas.txt]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
puts [format "STAGE %s eco utilization %.1f%%" $level [utilization_without_fill]]
puts [format "STAGE %s eco instances %d" $level [llength [$block getInsts]]]
puts "STAGE $level eco DRC violations $violations"
puts "STAGE $level eco antenna nets $antennas"

if {$violations > 0} {
  write_db $build/5_3_eco-failed.odb
  error "$level: ECO routing left $violations violations, see $build/reports/5_3_eco_drc.rpt"
}
write_stage 5_3_eco_round$round

# The slack after the round, on the extraction of the database as written.
# The last round's figures are the stage's.
extract_corners $build/5_3_eco_round$round.odb $build/reports/5_3_eco_round$round.spef
report_corner_slacks eco_round$round $report
set setup_slack [sta::worst_slack -scene slow -max]
set hold_slack  [tcl::mathfunc::min [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "STAGE %s eco round %d routed: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $level $round $setup_slack $hold_slack $slew_misses]
set met [expr {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0}]
if {$met || $::env(ECO_LAST)} {
  report_corner_slacks eco $report
}
write_status [expr {$met ? "met" : "open"}]
