# =============================================================================
# eco_route.tcl
# Detailed routing of an ECO on a routed database
# =============================================================================

# On a routed database, the router can stop in a later iteration with
# DRT-1231, a pin without an access point, on a net that the ECO did not
# touch. In top-route-16 the first round of 5_3_eco stopped so in its third
# iteration, 33 minutes in, on the SE pin of a copy buffer's register; the
# register, its neighbours and all its nets were as routed, the pin had an
# access point in the database before and after legalisation, and running
# pin access again ahead of the router changed nothing. Routing the same
# database again stopped at the same pin. The remedy that this file applies
# is to take that pin's net off as well, so that the router routes it anew
# from its guide.
#
# Whether the router can run again in the process in which it stopped was
# not tried, so eco_detailed_route records the pin
# in build/LEVEL/reports/TAG_no_access.txt and ends the process with status
# 3. The stage's driver (the ECO driver in eco.tcl for a round, run_stage in
# flow.mk otherwise) then runs the stage again from its input, up to four
# times, and each run first unroutes the net of every pin recorded so far.
# The record is deleted when the stage starts. Any other error of the router
# ends the stage as before.

# The instance terminal named as the router prints it (instance/pin, with
# the instance's brackets escaped as in the database or not).
proc eco_find_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last "/" $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term_name [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_detailed_route: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "eco_detailed_route: instance $inst_name has no pin $term_name"
  }
  return $iterm
}

# detailed_route with the arguments given, which must include -output_drc
# REPORTS/TAG_drc.rpt.
proc eco_detailed_route {args} {
  global build level
  set drc [dict get $args -output_drc]
  set tag [string map {_drc.rpt ""} [file tail $drc]]
  set pins_file $build/reports/${tag}_no_access.txt

  set pins {}
  if {[file exists $pins_file]} {
    set in [open $pins_file]
    set pins [split [string trim [read $in]] "\n"]
    close $in
  }
  foreach pin $pins {
    set net [[eco_find_iterm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco_detailed_route: pin $pin has no net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "STAGE $level $tag routes net [$net getName] anew, for pin $pin (DRT-1231 in an earlier run)"
  }

  set log $build/reports/${tag}_droute.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route {*}$args} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set in [open $log]
  set text [read $in]
  close $in
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  if {$pin in $pins} {
    error "eco_detailed_route: DRT-1231 again at $pin after its net was routed anew"
  }
  set out [open $pins_file a]
  puts $out $pin
  close $out
  puts "STAGE $level $tag detailed routing stopped on DRT-1231 at $pin; the stage runs again"
  exit 3
}
