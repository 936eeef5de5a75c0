# =============================================================================
# handoff_place.tcl
# Read-back of a block's LEF and Liberty by placement
# =============================================================================

# Run by openroad with LEVEL, HANDOFF_LEF, HANDOFF_LIBERTY (slow, typical
# and fast, in that order) and HANDOFF_WORK set.

set level    $::env(LEVEL)
set lef      $::env(HANDOFF_LEF)
set work     $::env(HANDOFF_WORK)
file mkdir $work
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {slow typical fast}
set failures {}

source $platform/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Abstract and timing models
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "handoff_check: FAIL no macro $level in $lef"
  exit 1
}

define_corners {*}$corners
foreach corner $corners library $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $library
}

# -----------------------------------------------------------------------------
# Pins of the abstract against those of the models
# -----------------------------------------------------------------------------
# The timing model writes the supplies as plain inputs, so they are matched
# by the LEF's supply names.
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set liberty_pins {}
set clocks {}
set cell [get_lib_cells */$level]
if {[llength $cell] != [llength $corners]} {
  lappend failures "cell $level found in [llength $cell] of [llength $corners] libraries"
}
set ports [[lindex $cell 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd] || [$port bus_name] in $supplies} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_pins [[$members next] bus_name]
    }
    $members finish
  } else {
    lappend liberty_pins [$port bus_name]
    if {[get_property $port is_clock]} {
      lappend clocks [$port bus_name]
    }
  }
}
$ports finish

set only_lef     [lsort [lmap pin [dict keys $lef_pins] {expr {$pin in $liberty_pins ? [continue] : $pin}}]]
set only_liberty [lsort [lmap pin $liberty_pins {expr {[dict exists $lef_pins $pin] ? [continue] : $pin}}]]
if {[llength $only_lef] || [llength $only_liberty]} {
  lappend failures "pins in the LEF alone: [llength $only_lef] ([lrange $only_lef 0 4]),\
    in the Liberty alone: [llength $only_liberty] ([lrange $only_liberty 0 4])"
}
if {![llength $clocks]} {
  lappend failures "no clock pin in the Liberty"
}
puts "handoff_place: [dict size $lef_pins] signal pins, clocks $clocks"

# -----------------------------------------------------------------------------
# One-instance wrapper
# -----------------------------------------------------------------------------
# The LEF's bits are gathered into buses, so that the block's Liberty buses
# connect by name.
set widths {}
foreach pin [dict keys $lef_pins] {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
    dict set widths $bus [expr {max($bit, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    dict set directions $bus [dict get $lef_pins $pin]
  } else {
    dict set directions $pin [dict get $lef_pins $pin]
  }
}

set wrapper $work/${level}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join [lsort [dict keys $directions]] {, }]);"
foreach name [lsort [dict keys $directions]] {
  set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
  puts $channel "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [lsort [dict keys $directions]] {format ".%s(%s)" $name $name}]
puts $channel "  $level u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${level}_wrapper

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[$master getWidth]  / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 10.8
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set core [$block getCoreArea]
place_inst -name u_block -origin [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]] \
  -status FIRM
set instance [$block findInst u_block]
set box [$instance getBBox]
puts [format "handoff_place: u_block %.3f x %.3f um at (%.3f %.3f)" $width $height \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# check_placement judges the standard cells alone, so the block's own
# outline is checked against the core as well.
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: [lindex [split $message \n] 0]"
}
if {![$instance isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  lappend failures "u_block not placed inside the core"
}

# -----------------------------------------------------------------------------
# Timing through the block
# -----------------------------------------------------------------------------
# The periods are those of the SDC. Slack here shows only that the
# model's arcs are read and timed, with no budget outside the block.
set periods {core_clk 1000 clk 1000 ring_clk 4000 tck 20000}
foreach clock $clocks {
  create_clock -name $clock -period [expr {[dict exists $periods $clock] ? [dict get $periods $clock] : 1000}] \
    [get_ports $clock]
}
set_propagated_clock [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
set_input_delay  0 -clock [lindex $clocks 0] $data_inputs
set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]

set block_inputs {}
foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni $clocks} {
    lappend block_inputs $pin
  }
}
set block_outputs [get_pins -of_objects [get_cells u_block] -filter "direction == output"]
foreach corner $corners {
  foreach side {into from} option {-to -through} pins [list $block_inputs $block_outputs] {
    set paths [find_timing_paths -path_delay max -scenes $corner $option $pins -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "$corner: no timed path $side the block"
      continue
    }
    set path [lindex $paths 0]
    puts [format "handoff_place: %s %s the block, slack %.1f ps, to %s" $corner $side \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    report_checks -path_delay max -scenes $corner $option $pins -group_path_count 1 -digits 1
  }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
if {[llength $failures]} {
  foreach failure $failures {
    puts "handoff_place: $failure"
  }
  puts "handoff_check: FAIL [join $failures {; }]"
  exit 1
}
puts [format "handoff_check: PASS %.3f x %.3f um placed inside the core, check_placement clean, %d pins match,\
  paths into and from the block timed at %s" $width $height [dict size $lef_pins] [join $corners {, }]]
