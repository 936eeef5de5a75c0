# =============================================================================
# handoff_sdc.tcl
# Read-back of a hand-off SDC by OpenSTA
# =============================================================================

# Run by sta with LEVEL, HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC and
# HANDOFF_MACRO_LIBERTY set, at the slow corner.

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# -----------------------------------------------------------------------------
foreach vt $::env(ASAP7_USE_VT) {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach library $::env(HANDOFF_MACRO_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A name that the netlist lacks is only a warning to read_sdc, so every
# warning or error in its output fails the read-back.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set output [sta::redirect_string_end]

set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $output]
if {$failed} {
  lappend problems $message
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "handoff_sdc: $problem"
  }
  puts "handoff_check: FAIL read_sdc gave [llength $problems] warnings or errors"
  exit 1
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "handoff_check: FAIL no clock defined"
  exit 1
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "handoff_check: PASS read cleanly on the netlist, clocks %s, worst setup slack %.1f ps at slow" \
  [join $clocks { }] $setup]
