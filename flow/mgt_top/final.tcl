# =============================================================================
# final.tcl
# Final database, netlist, parasitics and timing of the top
# =============================================================================

# The shared final stage (flow/scripts/final.tcl), read from the top's last
# repair stage, the slower-Vt swaps of the last hold misses
# (flow/mgt_top/endpoint_eco.tcl, stage 5_11_hold_vt, after the Vt swaps of
# late clock leaves in 5_10_leaf_vt, of the slices' clock trunk in
# 5_9_clock_vt and of the endpoint ECO in 5_8_vt). The slice keeps the
# shared script. The top's cells are LVT with a few SLVT and RVT from those
# stages, whose libraries the flow loads here too.

source flow/scripts/setup.tcl
source flow/scripts/report_util.tcl

read_db $build/5_11_hold_vt.odb

set block [ord::get_db_block]

file mkdir $build/reports
set report $build/reports/final_timing.txt
file delete $report

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
global_connect
check_supplies
write_db  $build/final.odb
write_def $build/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance. They get the platform's
# estimates per cut, as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of extraction rules, so one extraction serves both
# corners and their two files are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/$corner.spef
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# The SDC measures the registers' mean clock arrival, so the parasitics are
# read ahead of it. They are read again after it, since the timer keeps the
# loads that it had when the SDC asked for an arrival.
foreach corner $corners {
  read_spef -corner $corner $build/$corner.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build/$corner.spef
}
write_sdc -no_timestamp $build/final.sdc

report_clock_arrivals final $report
report_corner_slacks final $report

set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical || [$inst isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "STAGE %s final utilization %.1f%%" $level [utilization_without_fill]]
puts [format "STAGE %s final cells %d area %.1f um2" $level $cells [expr {$area / $dbu / $dbu}]]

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

puts "STAGE $level final [expr {[clock seconds] - $stage_start}] s"
