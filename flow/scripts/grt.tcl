# =============================================================================
# grt.tcl
# Global routing, repair and antennas
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl

read_db $build/5_cts.odb
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

file mkdir $build/reports
set report $build/reports/5_route_timing.txt
file delete $report

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# The slice keeps M7 free for the top, which routes over the slices there.
if {$level eq "mgt_slice"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# -----------------------------------------------------------------------------
# Hold at the top
# -----------------------------------------------------------------------------
# Global-route parasitics took the top's hold at FF from -31 to -95 ps (run
# top-route-1), but a 40 ps margin gave 7,616 endpoints, which the repair had
# not finished after 20 minutes (run top-route-2). The margin is 15 ps, the
# HB hold cells are freed as after the tree, and what is left goes to the
# sign-off run.
if {$level eq "mgt_top"} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[catch {repair_timing -hold -hold_margin 15 -max_utilization 75 -max_buffer_percent 40} message]} {
    puts "hold repair stopped: $message"
  }
  detailed_placement
  estimate_parasitics -placement
  report_corner_slacks hold_repair $report
}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# global_route fails on any overflow left after its congestion iterations.
# The database is kept for a look at the congestion report.
pin_access
if {[catch {global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose} message]} {
  write_db $build/5_1_grt-failed.odb
  error "$level: global routing left overflow ($message), see $build/reports/5_1_congestion.rpt"
}
puts "STAGE $level grt overflow 0"

estimate_parasitics -global_routing
report_corner_slacks grt_initial $report

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# The 10 ps setup margin covers the detailed router's changes: with none,
# the slice missed setup by 6.8 ps at SS after routing (run slice-ir-2).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
# At the top, hold repair on global-route parasitics had not finished 1,846
# endpoints after 25 minutes (run top-route-1), so the top repairs hold on
# placement parasitics ahead of global routing instead, with a wider margin.
if {$level ne "mgt_top"} {
  repair_timing -hold -hold_margin 8 -max_utilization 75
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
}
puts "STAGE $level grt antenna nets $antennas"

global_connect
estimate_parasitics -global_routing
report_clock_arrivals grt $report
report_corner_slacks grt $report
write_stage 5_1_grt

