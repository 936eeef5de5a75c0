# =============================================================================
# place.tcl
# Global placement, repair and detailed placement
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl

read_db $build/3_pdn.odb
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set tie_tag [vt_tag [lindex $vts 0]]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    incr macro_count
  }
}

# -----------------------------------------------------------------------------
# Netlist preparation
# -----------------------------------------------------------------------------
# Synthesis buffers are removed, so that repair buffers by placement. Every
# port gets a buffer of its own next to its pin.
remove_buffers
buffer_ports -inputs -outputs
repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_$tie_tag/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_$tie_tag/H

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The placer's own buffering is dropped, so that the scan stitch still finds
# each scan_out pin within reach of its port. At the top the slices block M1
# to M6, and the congestion estimate counts every net that spans the slice
# row as overflow there, so the top places for timing alone.
set placement_options {-timing_driven -keep_resize_below_overflow 0 -density 0.60 \
  -pad_left 1 -pad_right 1}
if {$level eq "mgt_slice"} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement

scan_hook scan_stitch.tcl
check_constraints

# A lockup latch that drives a scan_out pin launches on the falling edge, so
# only the low phase is left for its wire to the pin. It is moved next to the
# pin, and detailed placement legalizes it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.54])}]
  [$driver getInst] setLocation $x $y
}

# The same holds for a lockup latch that enters a slice: it is moved next to
# the slice's scan_in pin, so its low phase is not spent crossing the band.
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$load getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
    set y [expr {min(max([$box yMax] + [ord::microns_to_dbu 0.6], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.54])}]
    $inst setLocation $x $y
  }
}
estimate_parasitics -placement
write_db $build/4_1_global_place.odb

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Both corners are loaded and setup binds at SS. Hold is left to the stage
# after the clock tree, since ideal clocks would misplace its buffers.
# The fanout limit is a repair setting only, not a sign-off constraint.
# Without it, slew repair strings wide selects and enables through chains of
# up to 30 buffers (the top lost a third of its TNS to them).
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_$tie_tag/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_$tie_tag/H
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros $macro_count

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
file mkdir $build/reports
set report $build/reports/4_place_timing.txt

report_design_area
puts [format "STAGE %s place utilization %.1f%%" $level [utilization]]
puts [format "STAGE %s place instances %d" $level [llength [[ord::get_db_block] getInsts]]]

puts [format "STAGE %s place setup WNS %.1f TNS %.1f hold WNS %.1f ps" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -format end -scenes slow >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 -scenes slow >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_stage 4_place
