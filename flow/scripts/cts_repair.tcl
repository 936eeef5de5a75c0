# =============================================================================
# cts_repair.tcl
# Timing repair and detailed placement on the built tree
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/clock_util.tcl

read_db $build/5_0_tree.odb
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

# The port budgets count from the register nearest the mean arrival, which
# the SDC picks when it is read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]

file mkdir $build/reports
set report $build/reports/5_cts_timing.txt
file delete $report

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Setup binds at SS and hold at FF. The hold margin covers the routed
# parasitics and the flat timing of the top.
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75

# A register that still misses setup while its own paths have time to spare
# gets its clock later, by one BUFx12 for every 25 ps that it lacks for 40 ps
# of slack. Routing took about 30 ps of the slack seen here.
#
# The registers are chosen first and changed afterwards, because a new
# buffer invalidates the path ends that the timer returned.
#
# At the top the timer stops with a crash while the paths are collected,
# so the step serves the slice only.
set late_clocks {}
set late_paths {}
if {$level eq "mgt_slice"} {
  set late_paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1]
}
foreach path_end $late_paths {
  set slack [sta::time_sta_ui [$path_end slack]]
  set clock_pin ""
  set launch_slack inf
  foreach pin [get_pins -of_objects [get_cells -of_objects [$path_end pin]]] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "output"} {
      set launch_slack [expr {min($launch_slack, [get_property $pin slack_max])}]
    }
  }
  set count [expr {int(ceil((40 - $slack) / 25.0))}]
  if {$clock_pin eq "" || $launch_slack < 25 * $count + 30} {
    continue
  }
  lappend late_clocks [list [get_full_name $clock_pin] $count $slack]
}

set index 0
foreach entry $late_clocks {
  lassign $entry name count slack
  set clock_pin [get_pins $name]
  lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    buffer_clock_pin $clock_pin $x $y late_${index}_$step
  }
  puts [format "useful skew: %s later by %d buffers for %.1f ps" $name $count $slack]
  incr index
}
if {$index} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
}

# At the top most hold misses are scan paths between neighbouring flops of
# two clock-gate branches, about 100 ps apart at FF. Buffers alone ran out
# at 8,773 (run top-cts-4), so the hold buffers HB1 to HB4, which the
# platform bars with the other xp67 cells, are freed for this repair, and
# the stage goes on with what is left for the routing stage's repair.
if {$level eq "mgt_top"} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 75 -max_buffer_percent 40} message]} {
    puts "hold repair stopped: $message"
  }
} else {
  repair_timing -hold -hold_margin 10 -max_utilization 75
}

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_design_area
puts [format "STAGE %s cts utilization %.1f%%" $level [utilization]]
puts [format "STAGE %s cts instances %d" $level [llength [$block getInsts]]]

report_clock_arrivals cts $report
report_corner_slacks cts $report

report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold  -scenes fast >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -scenes slow >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 -scenes slow >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end -scenes fast >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_stage 5_cts
