# =============================================================================
# layout_figures.tcl
# Utilization, Vt mix, scan chains and clock-tree figures
# =============================================================================

# Clock figures are taken for one mode at one corner a session, so that no
# clock mixes the corners.

set level     $::env(FIGURES_LEVEL)
set part      $::env(FIGURES_PART)
set output    $::env(FIGURES_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set start     [clock seconds]
set failures  {}
set lines     {}

# Targets of the specification
set slvt_limit_pct  32.0
set chain_ratio_max 1.05
set chain_count     [dict get {mgt_top 36 mgt_slice 4} $level]

proc figure {text} {
  global lines
  lappend lines $text
  puts "FIGURES $text"
}

proc failure {text} {
  global failures
  lappend failures $text
  figure "FAIL $text"
}

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

if {$part eq "layout"} {
  # ---------------------------------------------------------------------------
  # Utilization
  # ---------------------------------------------------------------------------
  # Fillers and decaps are left out, as in the floorplan targets.
  set used    0.0
  set counts  [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    switch -regexp -matchvar match [$master getName] {
      {_ASAP7_75t_L$}  { dict incr counts LVT }
      {_ASAP7_75t_R$}  { dict incr counts RVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      default          { dict incr counts other }
    }
  }
  set die  [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy]}]
  figure [format "utilization %.1f%% (cells, taps and macros over the %.1f x %.1f um outline)" \
    [expr {100.0 * $used / $area}] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

  # ---------------------------------------------------------------------------
  # Threshold voltages
  # ---------------------------------------------------------------------------
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set slvt_pct [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
  figure [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $cells \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts other]]
  figure [format "slvt_share %.1f%% (limit %.0f%%)" $slvt_pct $slvt_limit_pct]
  if {$slvt_pct > $slvt_limit_pct} {
    failure [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
  }

  # ---------------------------------------------------------------------------
  # Scan chains
  # ---------------------------------------------------------------------------
  # Each chain is traced in the netlist from its scan_in port, through
  # buffers, inverters and the test_mode gate, from one scan input (SI, a
  # lockup latch's D or a slice's scan_in pin) to the next.
  set partition_lengths [dict create]
  if {[info exists ::env(FIGURES_PARTITION_CHAINS)]} {
    set channel [open $::env(FIGURES_PARTITION_CHAINS)]
    foreach line [split [read $channel] \n] {
      if {[regexp {^chain_length (\d+) (\d+)$} $line -> chain length]} {
        dict set partition_lengths $chain $length
      }
    }
    close $channel
  }

  # The scan inputs reached from a net through buffers, inverters and AND2
  # gates, however long the repeater chain on the way.
  proc next_stops {start} {
    set stops   {}
    set nets    [list $start]
    set visited [dict create $start 1]
    while {[llength $nets] && [dict size $visited] < 5000} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
          lappend stops [list port $port $index]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend stops [list partition $inst $index]
          }
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
          lappend stops [list flop $inst ""]
        } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
          lappend stops [list latch $inst ""]
        } elseif {[regexp {^(BUF|HB|INV|AND2)} $master]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL" && ![dict exists $visited $out]} {
            dict set visited $out 1
            lappend nets $out
          }
        }
      }
    }
    return $stops
  }

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      failure "chain $chain: no scan_in\[$chain\] port"
      continue
    }
    set net     [$port getNet]
    set flops   0
    set latches 0
    set end     ""
    set visited [dict create]
    while {$end eq ""} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} {
        set end [expr {[llength $stops] ? "branches" : "cut"}]
        break
      }
      lassign [lindex $stops 0] kind object index
      if {[dict exists $visited $object]} {
        set end loop
        break
      }
      dict set visited $object 1
      switch $kind {
        port {
          set end [expr {$index == $chain ? "scan_out" : "scan_out\[$index\]"}]
        }
        flop {
          incr flops
          set net [[$object findITerm QN] getNet]
        }
        latch {
          incr latches
          set net [[$object findITerm Q] getNet]
        }
        partition {
          if {![dict exists $partition_lengths $index]} {
            failure "chain $chain: no length known for [$object getName] chain $index"
            set end partition
            break
          }
          incr flops [dict get $partition_lengths $index]
          set net [[$object findITerm "scan_out\[$index\]"] getNet]
        }
      }
      if {$net eq "NULL"} {
        set end cut
      }
    }
    if {$end ne "scan_out"} {
      failure "chain $chain: $end after $flops flops"
      continue
    }
    lappend lengths $flops
    lappend lines "chain_length $chain $flops"
    puts "FIGURES chain $chain: $flops flops, $latches lockup latches at this level"
  }

  if {[llength $lengths] == $chain_count} {
    set mean  [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
    set ratio [expr {[tcl::mathfunc::max {*}$lengths] / $mean}]
    figure [format "chains %d, length min %d mean %.1f max %d, longest %.1f%% of the mean (limit %.0f%%)" \
      $chain_count [tcl::mathfunc::min {*}$lengths] $mean [tcl::mathfunc::max {*}$lengths] \
      [expr {100.0 * $ratio}] [expr {100.0 * $chain_ratio_max}]]
    if {$ratio > $chain_ratio_max} {
      failure [format "the longest chain is %.1f%% of the mean" [expr {100.0 * $ratio}]]
    }
  }
} else {
  # ---------------------------------------------------------------------------
  # Timing setup
  # ---------------------------------------------------------------------------
  set mode   $::env(FIGURES_MODE)
  set corner $::env(FIGURES_CORNER)
  set process [dict get {slow SS fast FF} $corner]

  set vts {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict set vts $vt 1
    }
  }
  foreach vt [dict keys $vts] {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*] {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  if {$level eq "mgt_top"} {
    read_liberty $::env(FIGURES_SLICE_LIB)
  }

  if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    if {![file exists $::env(FIGURES_SPEF)]} {
      puts "layout_figures: FAIL $::env(FIGURES_SPEF) not found"
      exit 1
    }
    read_spef $::env(FIGURES_SPEF)
    set basis "extracted parasitics"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set basis "parasitics estimated from placement"
  }

  # A clock-path limit is recorded as the SDC sets it.
  set clock_limits {}
  rename ::set_max_transition ::set_max_transition_plain
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      lappend ::clock_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    uplevel 1 [list ::set_max_transition_plain {*}$args]
  }
  set sdc flow/constraints/$level.sdc
  if {[info exists ::env(FIGURES_SDC)]} {
    set sdc $::env(FIGURES_SDC)
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  rename ::set_max_transition {}
  rename ::set_max_transition_plain ::set_max_transition
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # ---------------------------------------------------------------------------
  # Insertion delay and skew
  # ---------------------------------------------------------------------------
  # Sinks are register and macro clock pins. Each takes the late arrival of
  # the clock's rising edge, whichever edge it makes at the pin, so that
  # registers on an inverted clock count alike. Skew is their spread.
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
          lappend macro_clock_pins $pin
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    foreach pin $macro_clock_pins {
      if {$name in [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} {
        lappend sinks $pin
      }
    }
    set arrivals {}
    foreach pin $sinks {
      set arrival {}
      foreach edge {arrival_max_rise arrival_max_fall} {
        set time [get_property $pin $edge]
        if {$time ne "" && abs($time) < 1e6} {
          lappend arrival $time
        }
      }
      if {[llength $arrival]} {
        lappend arrivals [tcl::mathfunc::min {*}$arrival]
      }
    }
    if {![llength $arrivals]} {
      figure "$mode $corner clock $name: no sink"
      continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    figure [format "%s %s clock %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $mode $corner $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }

  # ---------------------------------------------------------------------------
  # Clock-tree slew
  # ---------------------------------------------------------------------------
  # Every pin of the clock network: tree buffers and inverters, clock gates,
  # muxes, and register and macro clock pins.
  set worst     0.0
  set worst_pin ""
  set pins      0
  set repeaters 0
  set over      0
  set limit     [expr {[llength $clock_limits] ? [tcl::mathfunc::min {*}$clock_limits] : ""}]
  foreach inst [get_cells *] {
    set repeater [regexp {^(BUF|INV|CKINV|HB)} [get_property $inst ref_name]]
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} {
        continue
      }
      incr pins
      if {$repeater && [get_property $pin direction] eq "output"} {
        incr repeaters
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "FIGURES %s %s slew %.1f ps at %s" $mode $corner $slew [get_full_name $pin]]
        }
      }
    }
  }
  if {$limit eq ""} {
    figure [format "%s %s clock slew max %.1f ps at %s over %d pins; the SDC sets no clock-path limit" \
      $mode $corner $worst $worst_pin $pins]
  } else {
    figure [format "%s %s clock slew max %.1f ps at %s over %d pins, limit %.1f ps" \
      $mode $corner $worst $worst_pin $pins $limit]
    if {$over > 0} {
      failure [format "%s %s: %d clock pins over the %.1f ps clock-path limit" $mode $corner $over $limit]
    }
  }
  figure "$mode $corner basis: $basis, $repeaters buffers and inverters in the clock network"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel

set seconds [expr {[clock seconds] - $start}]
if {[llength $failures]} {
  puts "layout_figures: FAIL $level $part, [llength $failures] failures ($seconds s)"
  exit 1
}
puts "layout_figures: PASS $level $part ($seconds s)"
