# =============================================================================
# report_util.tcl
# Slack and clock arrival summaries of a stage
# =============================================================================

proc append_report {report text} {
  set out [open $report a]
  puts $out $text
  close $out
}

# Setup and hold at every loaded corner, in ps.
proc report_corner_slacks {stage report} {
  global level corners
  foreach corner $corners {
    set line [format "STAGE %s %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" \
      $level $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    append_report $report $line
  }
}

# Clock arrival at the registers of every clock (mean, earliest and latest)
# and at each macro clock pin, in ps. The registers and their mean are those
# of the port budgets, from the SDC's helper. The slew at the registers'
# clock pins is the worst of the loaded corners.
proc report_clock_arrivals {stage report} {
  global level
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin by_corner} $pins {
        lappend times [dict get $by_corner $corner]
      }
      set earliest [tcl::mathfunc::min {*}$times]
      set latest   [tcl::mathfunc::max {*}$times]
      set line [format "STAGE %s %s %s %s registers %d mean %.1f min %.1f max %.1f spread %.1f ps" \
        $level $stage $corner $name [llength $times] [sta::time_sta_ui $mean] \
        [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] \
        [sta::time_sta_ui [expr {$latest - $earliest}]]]
      puts $line
      append_report $report $line
    }
    set slew 0.0
    dict for {pin by_corner} $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {[dict size $pins]} {
      set line [format "STAGE %s %s %s clock pin slew %.1f ps" $level $stage $name $slew]
      puts $line
      append_report $report $line
    }
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {name by_corner} $arrivals {
        dict for {corner time} $by_corner {
          set line [format "STAGE %s %s %s %s macro %s %.1f ps" $level $stage $corner $name \
            [get_full_name $pin] [sta::time_sta_ui $time]]
          puts $line
          append_report $report $line
        }
      }
    }
  }
}

# Cells, taps and macros over the die area, in percent, without fill and
# decap cells.
proc utilization_without_fill {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set die  [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy]}]
  return [expr {100.0 * $used / $area}]
}
