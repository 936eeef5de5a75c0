# =============================================================================
# eco.tcl
# Timing repair on the routed database, on extracted parasitics
# =============================================================================

# Global-route parasitics miss the routed ones by tens of ps on the top's
# clock and hold paths (run top-route-3), so what detailed routing leaves is
# repaired here, on the extracted parasitics that the final stage writes:
# hold at FF, then setup at SS. Unchanged cells stay where they are; only
# new and resized cells are legalised, and only the nets whose pins changed
# or moved lose their wires and are routed again. A database with nothing to
# repair is written unchanged.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl

read_db $build/5_2_route.odb
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]

file mkdir $build/reports
set report $build/reports/5_3_eco_timing.txt
file delete $report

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
extract_corners $build/5_2_route.odb $build/reports/5_3_eco_routed.spef
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build/reports/5_3_eco_routed.spef
}
report_corner_slacks eco_routed $report

set setup_slack [sta::worst_slack -scene slow -max]
set hold_slack  [sta::worst_slack -scene fast -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "STAGE %s eco routed: setup %.1f ps, hold %.1f ps, %d slew misses" $level $setup_slack $hold_slack $slew_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0} {
  puts "STAGE $level eco nothing to repair"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  puts [format "STAGE %s 5_3_eco %d s" $level [expr {[clock seconds] - $stage_start}]]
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
# (flow/mgt_top/clock_eco.tcl), ahead of the repairs, which then see the
# clock as it will be routed. The slices' mean insertion delay at SS is that
# of their view (run slice-final-2).
if {$level eq "mgt_top"} {
  source flow/mgt_top/clock_balance.tcl
  source flow/mgt_top/clock_tree.tcl
  source flow/mgt_top/clock_eco.tcl
  align_clocks_routed 238.5 BUFx12_ASAP7_75t_$tag
  report_corner_slacks eco_aligned $report
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Slew first, where routing left pins over the slow corner's limit (18 at
# the top in the whole sign-off run of top-route-4), then hold, with the HB
# hold cells freed at the top as in the earlier stages. Setup follows with
# the same utilisation limit as before.
#
# The top's setup margin covers what routing the changed nets again takes
# back: top-route-4 repaired to +5.5 ps and ended at -18.1 ps.
set_max_fanout 8 [current_design]
set setup_margin 5
if {$level eq "mgt_top"} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set setup_margin 25
}
if {$slew_misses > 0} {
  if {[catch {repair_design -slew_margin 10 -max_utilization 80} message]} {
    puts "eco slew repair stopped: $message"
  }
  puts "STAGE $level eco slew misses after repair [sta::max_slew_violation_count]"
}
if {$hold_slack < 0} {
  if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 20} message]} {
    puts "eco hold repair stopped: $message"
  }
}
# Buffer removal crashed the setup repair on the top's extracted parasitics
# (signal 11 in estimateSlewsAfterBufferRemoval, run top-route-4), so it is
# skipped here.
if {[sta::worst_slack -scene slow -max] < $setup_margin} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80 \
                -skip_buffer_removal} message]} {
    puts "eco setup repair stopped: $message"
  }
}
report_corner_slacks eco_repaired $report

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
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  puts [format "STAGE %s 5_3_eco %d s" $level [expr {[clock seconds] - $stage_start}]]
  exit 0
}

detailed_route \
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
write_stage 5_3_eco

# The slack after the ECO, on the extraction of the database as written
extract_corners $build/5_3_eco.odb $build/reports/5_3_eco.spef
report_corner_slacks eco $report
