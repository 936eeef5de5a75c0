# =============================================================================
# flat_timing.tcl
# Flat timing of the top with every slice
# =============================================================================

# One mode and one corner a session, so that a generated or propagated clock
# never mixes the corners.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set stage     [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "routed"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set netlists  [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)]
set start     [clock seconds]

foreach path [concat $netlists [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)]] {
  if {![file exists $path]} {
    puts "flat_timing: FAIL $path not found"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Only the threshold voltages that the netlists use are read. The SRAM has a
# typical view alone, which both corners take.
set process [dict get {slow SS fast FF} $corner]
set vts {}
foreach path $netlists {
  set channel [open $path]
  foreach suffix [lsort -unique [regexp -all -inline {_ASAP7_75t_[A-Z]+\M} [read $channel]]] {
    lappend vts [dict get {_ASAP7_75t_L LVT _ASAP7_75t_R RVT _ASAP7_75t_SL SLVT _ASAP7_75t_SRAM SRAM} $suffix]
  }
  close $channel
}
foreach vt [lsort -unique $vts] {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
foreach path $netlists {
  read_verilog $path
}
link_design mgt_top

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == mgt_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Before the clock tree, clocks stay ideal and the SDC measures no arrival.
set ::clock_tree_built [expr {$stage eq "routed"}]
set ::env(SIGNOFF_MODE) $mode
read_sdc flow/constraints/mgt_top.sdc

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

if {[info exists ::env(FLAT_REPORT)]} {
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap} \
    -digits 1 > $::env(FLAT_REPORT)
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap} \
    -digits 1 >> $::env(FLAT_REPORT)
}

if {$stage eq "routed"} {
  set basis "extracted parasitics, propagated clocks"
} else {
  set basis "parasitics estimated from placement, ideal clocks"
}
puts [format "flat_timing: %d slices, %s" [llength $slices] $basis]
set verdict [expr {min($setup_wns, $hold_wns) < 0 ? "FAIL" : "PASS"}]
puts [format "FLAT %-5s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps  %s (%d s)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict [expr {[clock seconds] - $start}]]
if {$verdict eq "FAIL"} {
  exit 1
}
