# =============================================================================
# slice_clock_vt.tcl
# The slices' clock trunk set on the top's mean by Vt swaps on the routed
# database
# =============================================================================

# Stage 5_9_clock_vt, after the endpoint ECO's Vt swaps (5_8_vt). The
# slices' clock pins hang on a trunk of their own (clock_tree.tcl): from the
# core clock mux a root buffer, two mid buffers, two quarter buffers, four
# pair buffers and a leaf buffer for each slice, which also clocks that
# slice's scan lockup latches. The top's own registers hang on the other
# branch of the mux. On top-route-14's routed database the trunk put the
# slices' registers after the top's (flat timing, func at SS: the slices'
# mean 668.5 ps, the top's 640.9 ps), and the west half of it 28 ps after
# the east half: its nets from the root to the pair buffers ran on M6 with
# 22 to 42 fF each, where the east half's ran on M4 with 15 to 28 fF, so
# every west stage saw more load and slower edges. Flat timing counts the
# port budgets from the mean of every register, the slices' included, and
# so missed setup on the input ports by what the slices' registers add to
# that mean.
#
# This stage moves the slices' registers to the top's mean without moving a
# cell or a wire: each trunk buffer may take the same cell in the last Vt
# that ASAP7_USE_VT names (SLVT), which has the same outline and pins and is
# faster, so the extraction stays valid and the arrivals read here are the
# routed ones.
#   1. The trunk is found from the slices' clock pins: every buffer whose
#      output drives only slice clock pins, latches and other trunk buffers.
#   2. In one session (func, both corners, the routed extraction) each
#      slice's register mean is its clock pin's arrival plus the mean
#      latency of a slice's registers behind its pin (SLICE_CLOCK_LATENCY,
#      per corner, measured in flat timing), and its offset is that less the
#      mean arrival of the top's own registers.
#   3. Swaps are taken one at a time, each time the one that most reduces
#      the largest offset of any slice at SS, where the port budgets bind
#      setup, until none reduces it by 0.1 ps. A swap is refused where a
#      path from or to a slice would keep under CLOCK_VT_HOLD_MARGIN of hold
#      or CLOCK_VT_SETUP_MARGIN of setup in this session. At FF the swaps
#      can only reduce the offsets, since every swap makes a slice earlier
#      and the slices start after the top's mean there; the stage reports
#      them.
#   4. Every endpoint's setup and hold is read in each sign-off mode at each
#      corner, a session each, on the new database's extraction
#      (endpoint_table.tcl), and reported.
# Reads build/mgt_top/5_8_vt.odb and its extraction, writes
# build/mgt_top/5_9_clock_vt.odb and its extraction.
#
# Settings, from the environment:
#   SLICE_CLOCK_LATENCY_SLOW, SLICE_CLOCK_LATENCY_FAST
#       the mean arrival of a slice's registers after its clock pin, in ps;
#   CLOCK_VT_HOLD_MARGIN, CLOCK_VT_SETUP_MARGIN
#       the least hold and setup left on a path from or to a slice, in ps.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl

file mkdir $build/reports
file mkdir $build/logs

set input_stage  5_8_vt
set output_stage 5_9_clock_vt
set input_db   $build/$input_stage.odb
set input_spef $build/reports/$input_stage.spef
set report     $build/reports/${output_stage}_timing.txt
file delete $report

foreach name {SLICE_CLOCK_LATENCY_SLOW SLICE_CLOCK_LATENCY_FAST CLOCK_VT_HOLD_MARGIN CLOCK_VT_SETUP_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "slice clock Vt: $name is not set to a number"
  }
}
array set latency [list slow $::env(SLICE_CLOCK_LATENCY_SLOW) fast $::env(SLICE_CLOCK_LATENCY_FAST)]
set hold_margin  $::env(CLOCK_VT_HOLD_MARGIN)
set setup_margin $::env(CLOCK_VT_SETUP_MARGIN)
if {$corners ne {slow fast}} {
  error "slice clock Vt: the session needs both corners, not '$corners'"
}
if {[llength $vts] < 2} {
  error "slice clock Vt: a Vt swap needs a second Vt in ASAP7_USE_VT ($vts)"
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
read_db $input_db
set swap_tag [vt_tag [lindex $vts end]]
set swap_lef [glob $platform/lef/asap7sc7p5t_28_${swap_tag}_1x_*.lef]
if {[[ord::get_db] findLib [file rootname [file tail $swap_lef]]] eq "NULL"} {
  read_lef -library $swap_lef
}
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set_parasitics
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner $corners {
  read_spef -corner $corner $input_spef
}

# -----------------------------------------------------------------------------
# The trunk
# -----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 8} {
  error "slice clock Vt: [llength $slices] slices, not 8"
}

proc clock_iterm {slice} {
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      return $iterm
    }
  }
  error "slice clock Vt: [$slice getName] has no clock pin"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A trunk buffer drives only slice clock pins, latches and trunk buffers.
set trunk [dict create]
set frontier {}
foreach slice $slices {
  lappend frontier [[clock_iterm $slice] getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
    continue
  }
  set own 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set name [[$load getMaster] getName]
    if {![[$load getMaster] isBlock] && ![regexp {^DLL} $name] \
          && ![dict exists $trunk [$load getName]]} {
      set own 0
    }
  }
  if {!$own || [dict exists $trunk [$driver getName]]} {
    continue
  }
  dict set trunk [$driver getName] [[$driver getMaster] getName]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
puts "STAGE mgt_top clock_vt trunk buffers [dict size $trunk]: [lsort [dict keys $trunk]]"
if {[dict size $trunk] == 0} {
  error "slice clock Vt: no trunk buffer found above the slices' clock pins"
}

# -----------------------------------------------------------------------------
# Measures
# -----------------------------------------------------------------------------
set crossing_out {}
set crossing_in {}
foreach slice $slices {
  foreach pin [get_pins [$slice getName]/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    switch [get_property $pin direction] {
      input  { lappend crossing_in $pin }
      output { lappend crossing_out $pin }
    }
  }
}

# {slow {offsets} fast {offsets} pins {slow {..} fast {..}} top {slow t fast t}}
proc measure {} {
  global slices latency corners
  lassign [::clock_arrival::measure core_clk] name pins means
  set result [dict create]
  foreach corner $corners {
    set top [expr {[dict get $means $corner] * 1e12}]
    dict set result top $corner $top
    set offsets {}
    set arrivals {}
    foreach slice $slices {
      set vertex [lindex [[sta::find_pin [$slice getName]/clk] vertices] 0]
      set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner] * 1e12}]
      lappend arrivals $arrival
      lappend offsets [expr {$arrival + $latency($corner) - $top}]
    }
    dict set result $corner $offsets
    dict set result pins $corner $arrivals
  }
  return $result
}

proc largest {values} {
  return [tcl::mathfunc::max {*}[lmap v $values {expr {abs($v)}}]]
}

proc crossing_slack {side} {
  global crossing_in crossing_out
  set worst 1e9
  foreach {direction pins} [list -from $crossing_out -to $crossing_in] {
    set paths [find_timing_paths $direction $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc describe {label state} {
  global report corners
  set line [format "STAGE mgt_top clock_vt %s:" $label]
  foreach corner $corners {
    set offsets [dict get $state $corner]
    set pins [dict get $state pins $corner]
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    append line [format " %s top %.1f, slice pins %.1f to %.1f, slices' registers %+.1f ps on the top's (%+.1f to %+.1f);" \
      $corner [dict get $state top $corner] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
      $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  append line [format " crossings setup %.1f hold %.1f ps" [crossing_slack max] [crossing_slack min]]
  puts $line
  append_report $report $line
}

proc swap {name to} {
  replace_cell $name $to
}

proc faster {master} {
  global swap_tag
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$swap_tag faster
  return $faster
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
set state [measure]
describe start $state
set swapped {}
while {1} {
  set current [largest [dict get $state slow]]
  set best ""
  set best_value $current
  foreach name [lsort [dict keys $trunk]] {
    if {$name in $swapped} {
      continue
    }
    set master [dict get $trunk $name]
    swap $name [faster $master]
    set trial [measure]
    set value [largest [dict get $trial slow]]
    set hold [crossing_slack min]
    set setup [crossing_slack max]
    swap $name $master
    if {$hold < $hold_margin || $setup < $setup_margin} {
      continue
    }
    if {$value < $best_value - 0.1} {
      set best $name
      set best_value $value
    }
  }
  if {$best eq ""} {
    break
  }
  swap $best [faster [dict get $trunk $best]]
  lappend swapped $best
  set state [measure]
  describe "swap $best" $state
}
puts "STAGE mgt_top clock_vt swaps [llength $swapped]: $swapped"
append_report $report "swapped: $swapped"
foreach corner $corners {
  foreach slice $slices offset [dict get $state $corner] arrival [dict get $state pins $corner] {
    set line [format "STAGE mgt_top clock_vt %s %s clock pin %.1f ps, registers %+.1f ps on the top's mean" \
      $corner [$slice getName] $arrival $offset]
    puts $line
    append_report $report $line
  }
}

if {[llength $swapped] == 0} {
  puts "STAGE mgt_top clock_vt nothing swapped"
}
write_stage $output_stage

# -----------------------------------------------------------------------------
# Sign-off figures of the result
# -----------------------------------------------------------------------------
# Extraction runs in a session of its own, as in the endpoint ECO. No wire
# changed, so it gives the input's parasitics again.
set output_spef $build/reports/$output_stage.spef
exec env EXTRACT_DB=$build/$output_stage.odb EXTRACT_SPEF=$output_spef \
  openroad -no_init -no_splash -exit -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr

set script ""
set files {}
foreach mode {func bist shift} {
  foreach corner {slow typical fast} {
    set out $build/reports/${output_stage}_${mode}_$corner.table
    set log $build/logs/${output_stage}_${mode}_$corner.log
    file delete $out
    lappend files [list $mode $corner $out $log]
    append script "env TABLE_DB=$build/$output_stage.odb TABLE_SPEF=$output_spef TABLE_MODE=$mode\
      CORNER=$corner TABLE_OUT=$out openroad -no_init -no_splash -exit -threads 1\
      flow/mgt_top/endpoint_table.tcl > $log 2>&1 &\n"
  }
}
append script "wait\n"
exec bash -c $script

set all_setup 1e9
set all_hold 1e9
foreach item $files {
  lassign $item mode corner out log
  if {![file exists $out]} {
    error "slice clock Vt: no table for $mode at $corner, see $log"
  }
  set stream [open $out r]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set last [lindex $lines end]
  if {[lindex $last 0] ne "END" || [lindex $last 1] != [llength $lines] - 1} {
    error "slice clock Vt: table for $mode at $corner is cut short ($out)"
  }
  set worst_setup 1e9
  set worst_hold 1e9
  set setup_misses 0
  set hold_misses 0
  foreach line [lrange $lines 0 end-1] {
    lassign $line name setup hold
    # The scan lockup latches read 0 ps of setup where they borrow time.
    if {$setup ne "-" && ![string match scan_lockup_* $name]} {
      set worst_setup [expr {min($worst_setup, $setup)}]
      if {$setup < 0} {
        incr setup_misses
      }
    }
    if {$hold ne "-"} {
      set worst_hold [expr {min($worst_hold, $hold)}]
      if {$hold < 0} {
        incr hold_misses
      }
    }
  }
  set all_setup [expr {min($all_setup, $worst_setup)}]
  set all_hold [expr {min($all_hold, $worst_hold)}]
  set line [format "STAGE mgt_top clock_vt routed %s %s setup %.1f ps (%d under 0) hold %.1f ps (%d under 0)" \
    $mode $corner $worst_setup $setup_misses $worst_hold $hold_misses]
  puts $line
  append_report $report $line
}
puts [format "STAGE mgt_top clock_vt routed: setup %.1f ps outside the lockup latches, hold %.1f ps over every sign-off mode and corner" \
  $all_setup $all_hold]
puts [format "STAGE %s %s %d s" $level $output_stage [expr {[clock seconds] - $stage_start}]]
