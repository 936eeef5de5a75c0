# =============================================================================
# handoff_spef.tcl
# Read-back of a hand-off SPEF by OpenSTA
# =============================================================================

# Run by sta with LEVEL, HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_CORNER and
# HANDOFF_MACRO_LIBERTY set.

set level    $::env(LEVEL)
set netlist  $::env(HANDOFF_NETLIST)
set spef     $::env(HANDOFF_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF} $::env(HANDOFF_CORNER)]

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------
foreach vt $::env(ASAP7_USE_VT) {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach library $::env(HANDOFF_MACRO_LIBERTY) {
  read_liberty $library
}
read_verilog $netlist
link_design $level

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {[catch {read_spef $spef} message]} {
  puts "handoff_check: FAIL read_spef stopped: [lindex [split $message \n] 0]"
  exit 1
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Drivers whose output has no net (the clock tree's dummy loads), or a net
# with neither load nor wire, have nothing to annotate. They are counted
# apart, and the latter are named, since a buffer that drives nothing is a
# fault of the layout rather than of the SPEF.
set unannotated ""
set partial ""
set section ""
set missing {}
set dangling 0
set loadless {}
foreach line [split $report \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr dangling
    } elseif {[llength $pin] == 1 && ![llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]
              && ![llength [get_ports -quiet -of_objects [$pin net]]]} {
      lappend loadless $name
    } else {
      lappend missing $name
    }
  }
}
if {$unannotated eq "" || $partial eq ""} {
  puts $report
  puts "handoff_check: FAIL report_parasitic_annotation gave no driver counts"
  exit 1
}
if {$unannotated != $dangling + [llength $loadless] + [llength $missing]} {
  puts $report
  puts "handoff_check: FAIL $unannotated unannotated drivers reported, [expr {$dangling + [llength $loadless] + [llength $missing]}] listed"
  exit 1
}

set nets [llength [get_nets -hierarchical *]]
set summary "$nets nets, [llength $missing] drivers unannotated, $partial partially annotated,\
  $dangling outputs without a net"
if {[llength $loadless]} {
  append summary ", [llength $loadless] driving a net without load or wire ([join $loadless { }])"
}
if {[llength $missing] || $partial > 0} {
  foreach name [lrange $missing 0 19] {
    puts "unannotated: $name"
  }
  puts "handoff_check: FAIL $summary"
  exit 1
}
puts "handoff_check: PASS every loaded net annotated, $summary"
