# =============================================================================
# droute.tcl
# Filler cells and detailed routing
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl

read_db $build/5_1_grt.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# The routing layers and the global-route guides come with the database.

# -----------------------------------------------------------------------------
# Filler cells
# -----------------------------------------------------------------------------
# Fill goes in ahead of detailed routing, so that the router sees the decap
# cells' M1 shapes. Every row is filled to its ends.
set tag [vt_tag [lindex $vts 0]]
filler_placement [list \
  DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
  DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
  FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
check_placement -verbose
global_connect
check_supplies

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_design_area
puts [format "STAGE %s route utilization %.1f%%" $level [utilization_without_fill]]
puts [format "STAGE %s route instances %d" $level [llength [$block getInsts]]]
puts "STAGE $level route DRC violations $violations"
puts "STAGE $level route antenna nets $antennas"

if {$violations > 0} {
  error "$level: detailed routing left $violations violations, see $build/reports/5_2_route_drc.rpt"
}
write_stage 5_2_route
