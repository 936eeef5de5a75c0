# =============================================================================
# endpoint_eco.tcl
# Last setup and hold misses of the sign-off modes, mended by cell swaps on
# the routed database
# =============================================================================

# Stage 5_7_endpoints, after the port paths (port_paths.tcl). The whole
# sign-off run of top-route-10 left five setup misses at SS in func and bist
# (-11.3 ps at worst, all u_update_skid) and ten hold misses at FF in shift
# (-2.3 ps at worst, the same block). The stages before this one time in the
# flow's mode on two corners and estimate the nets that they change:
# insert_buffer drops the parasitics of the net that it splits, so the delay
# cells of 5_6_port_paths were timed without their input nets' wire, which
# routing put back. This stage changes no connection:
#   1. every endpoint's setup and hold slack is read in each sign-off mode
#      (func, bist, shift) at each corner (SS, TT, FF), in a session of its
#      own with one corner loaded and the mode's own constraints, on the
#      routed database's extraction (endpoint_table.tcl). On top-route-10's
#      final database these tables gave the whole sign-off run's figures
#      (-11.3 ps setup, -2.27 ps hold, the same endpoints);
#   2. each endpoint under the margins is mended by swapping the master of a
#      cell on its worst path for another size of the same function: delay
#      cells and buffers along BUF_ORDER below, gates within their family.
#      A swap keeps every net and its extracted parasitics, so the change
#      that this session's timer (both corners, the flow's mode with shift's
#      port checks added) reads at an endpoint is added to that endpoint's
#      figures from step 1. The endpoints read are those behind the swapped
#      cell and behind the drivers of its inputs, whose loads change. A swap
#      stays only if the endpoint gains and no endpoint read falls under a
#      margin, or below its own figure where that is under the margin
#      already. Hold at SS and TT is taken to lose what setup at SS gains;
#   3. the swapped cells are legalised with every other cell locked, their
#      nets routed again, the database extracted, and step 1 repeated on the
#      result, which the stage reports.
# Reads build/mgt_top/5_6_port_paths.odb and its extraction, writes
# build/mgt_top/5_7_endpoints.odb and its extraction.
#
# Settings for a further round on this stage's result, read from the
# environment (the flow runs one round and sets none of them):
#   ENDPOINT_INPUT, ENDPOINT_OUTPUT  the stages read and written
#                                    (5_6_port_paths and 5_7_endpoints);
#   ENDPOINT_TAG                     the prefix of its tables and reports (5_7);
#   ENDPOINT_CELL_PREFIX             the name of its delay cells (endpoint_hold);
#   ENDPOINT_MAX_NET_UM              a cell with a net longer than this (half
#                                    the perimeter of its pins' box, in um) is
#                                    not swapped; 0, the default, sets no bound;
#   ENDPOINT_SETUP_MARGIN            the setup margin in ps (3.0);
#   ENDPOINT_PORT_SETUP_MARGIN       a larger setup margin in ps for the
#                                    endpoints whose worst setup path starts
#                                    at an input port (0, the default: none);
#   ENDPOINT_MAX_STEPS               swaps tried in turn on one endpoint (6);
#   ENDPOINT_ONLY                    a glob of the endpoints mended, for a
#                                    probe on a few of them (all by default);
#   ENDPOINT_SWAP                    sizes (the default, as above), vt or
#                                    slow_vt. vt: each cell on an endpoint's
#                                    worst setup path may take the same cell
#                                    of the last Vt that ASAP7_USE_VT names,
#                                    which has the same outline and pins, so
#                                    that no cell moves and no net is routed
#                                    again; hold is then only kept, not
#                                    mended. slow_vt: the hold misses alone,
#                                    each cell on an endpoint's worst hold
#                                    path may take the same cell of the next
#                                    slower Vt loaded (SLVT to LVT, LVT to
#                                    RVT), again with nothing placed or
#                                    routed; see 'Hold by slower cells' below.
# Routing the swapped cells' nets again moved this round's setup figures by
# up to 5.3 ps where a net was long (top-route-11: copies_event[1], predicted
# 5.0 ps, read 0.3 ps; out_data[70], untouched, from 4.5 to -0.4 ps behind a
# swapped buffer's 9 ps input wire). A second round with a 25 um bound
# (top-route-12) mended out_data[70] but read -1.6 ps on two endpoints that
# it could not reach, since the router's first passes reroute nets beside
# the changed ones over the whole die; it was not kept.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl
source flow/scripts/eco_route.tcl

file mkdir $build/reports
file mkdir $build/logs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input_stage  [setting ENDPOINT_INPUT 5_6_port_paths]
set output_stage [setting ENDPOINT_OUTPUT 5_7_endpoints]
set ::tag_prefix [setting ENDPOINT_TAG 5_7]
set ::cell_prefix [setting ENDPOINT_CELL_PREFIX endpoint_hold]
set ::max_net_um [setting ENDPOINT_MAX_NET_UM 0]
set ::swap_kind [setting ENDPOINT_SWAP sizes]
set ::only [setting ENDPOINT_ONLY *]
if {$::swap_kind ni {sizes vt slow_vt}} {
  error "endpoint ECO: ENDPOINT_SWAP is '$::swap_kind', not sizes, vt or slow_vt"
}
# Hold by slower cells: a delay cell buys a picosecond of hold at FF for
# about 2.75 ps of setup at SS, and the smallest one costs more setup than
# some port paths have. A cell swapped for its twin in the next slower Vt
# keeps its outline, pins and wires and adds a fraction of its own delay,
# so hold comes in steps of a picosecond or less. The swaps are chosen as
# the size swaps are (step 2 above). The sign-off tables are then made
# again, and a swap whose cone holds an endpoint that fell under the least
# of its earlier figure and a margin is undone, at most three times over.

set report $build/reports/${output_stage}_timing.txt
file delete $report

set input_db   $build/$input_stage.odb
set input_spef $build/reports/$input_stage.spef

# Margins, in ps, against the sign-off figures of step 1. The swaps keep the
# extracted nets, and only the swapped cells' own pins move when they are
# legalised and routed again.
set setup_margin [setting ENDPOINT_SETUP_MARGIN 3.0]
set hold_margin  2.0
set max_steps    [setting ENDPOINT_MAX_STEPS 6]
set ::port_margin [setting ENDPOINT_PORT_SETUP_MARGIN 0]
# Endpoints that take the port margin, found once the timing session is
# read (below).
set ::port_ends [dict create]
proc setup_target {name} {
  if {[dict exists $::port_ends $name]} {
    return $::port_margin
  }
  return $::setup_margin
}

# -----------------------------------------------------------------------------
# Sign-off figures per endpoint
# -----------------------------------------------------------------------------
set ::table_modes   {func bist shift}
set ::table_corners {slow typical fast}

# Runs endpoint_table.tcl for every mode and corner, nine sessions side by
# side, and reads their tables. Returns a dictionary of endpoint name to
# {setup hold_slow hold_typical hold_fast}, each the worst over the modes
# (setup also over the corners), and writes each mode and corner's worst
# figures and miss counts to the report under the label given.
proc endpoint_tables {database spef label} {
  global build report
  set script ""
  set files {}
  foreach mode $::table_modes {
    foreach corner $::table_corners {
      set out $build/reports/${::tag_prefix}_${label}_${mode}_$corner.table
      set log $build/logs/${::tag_prefix}_${label}_${mode}_$corner.log
      file delete $out
      lappend files [list $mode $corner $out $log]
      append script "env TABLE_DB=$database TABLE_SPEF=$spef TABLE_MODE=$mode CORNER=$corner\
        TABLE_OUT=$out openroad -no_init -no_splash -exit -threads 1\
        flow/mgt_top/endpoint_table.tcl > $log 2>&1 &\n"
    }
  }
  append script "wait\n"
  exec bash -c $script
  set table [dict create]
  foreach item $files {
    lassign $item mode corner out log
    if {![file exists $out]} {
      error "endpoint ECO: no table for $mode at $corner, see $log"
    }
    set stream [open $out r]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set last [lindex $lines end]
    if {[lindex $last 0] ne "END" || [lindex $last 1] != [llength $lines] - 1} {
      error "endpoint ECO: table for $mode at $corner is cut short ($out)"
    }
    set worst_setup 1e9
    set worst_hold 1e9
    set setup_misses 0
    set hold_misses 0
    foreach line [lrange $lines 0 end-1] {
      lassign $line name setup hold
      if {![dict exists $table $name]} {
        dict set table $name [list 1e9 1e9 1e9 1e9]
      }
      set row [dict get $table $name]
      if {$setup ne "-"} {
        lset row 0 [expr {min([lindex $row 0], $setup)}]
        set worst_setup [expr {min($worst_setup, $setup)}]
        if {$setup < 0} {
          incr setup_misses
        }
      }
      if {$hold ne "-"} {
        set index [expr {1 + [lsearch -exact $::table_corners $corner]}]
        lset row $index [expr {min([lindex $row $index], $hold)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        if {$hold < 0} {
          incr hold_misses
        }
      }
      dict set table $name $row
    }
    set line [format "STAGE mgt_top endpoints %s %s %s setup %.1f ps (%d under 0) hold %.1f ps (%d under 0)" \
      $label $mode $corner $worst_setup $setup_misses $worst_hold $hold_misses]
    puts $line
    append_report $report $line
  }
  return $table
}

# The scan lockup latches, the only latches, read 0 ps of setup where they
# borrow time: not a miss.
proc table_misses {table} {
  global setup_margin hold_margin
  set setup {}
  set hold {}
  dict for {name row} $table {
    lassign $row s hs ht hf
    if {$s < [setup_target $name] && ![string match scan_lockup_* $name]} {
      lappend setup [list $name $s]
    }
    set h [expr {min($hs, $ht, $hf)}]
    if {$h < $hold_margin} {
      lappend hold [list $name $h]
    }
  }
  return [list [lsort -real -index 1 $setup] [lsort -real -index 1 $hold]]
}

set base [endpoint_tables $input_db $input_spef start]
lassign [table_misses $base] setup_misses hold_misses
puts "STAGE mgt_top endpoints start: [llength $setup_misses] endpoints under $setup_margin ps of setup,\
  [llength $hold_misses] under $hold_margin ps of hold"

# -----------------------------------------------------------------------------
# Timing session
# -----------------------------------------------------------------------------
read_db $input_db
# A Vt swap's masters come from the last Vt named, whose cells the database
# may not hold yet.
if {$::swap_kind eq "slow_vt"} {
  # The loaded Vts, slowest last, and their cells' LEFs.
  set ::loaded_tags {}
  foreach tag {SL L R} {
    if {[lsearch -exact [lmap vt $vts {vt_tag $vt}] $tag] >= 0} {
      lappend ::loaded_tags $tag
      set lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
      if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
      }
    }
  }
}
if {$::swap_kind eq "vt"} {
  set ::swap_tag [vt_tag [lindex $vts end]]
  if {[llength $vts] < 2} {
    error "endpoint ECO: a Vt swap needs a second Vt in ASAP7_USE_VT ($vts)"
  }
  set swap_lef [glob $platform/lef/asap7sc7p5t_28_${::swap_tag}_1x_*.lef]
  if {[[ord::get_db] findLib [file rootname [file tail $swap_lef]]] eq "NULL"} {
    read_lef -library $swap_lef
  }
}
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set block [ord::get_db_block]
set tag   [vt_tag [lindex $vts 0]]

set_parasitics
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_constraints
# Shift's minimum delay on tck on every functional input, as in
# 5_6_port_paths, so that this session's hold moves with shift's.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -add_delay -min 0 \
  [get_ports {ring_in_valid ring_in_data[*] update_valid update_data[*]
              lookup_valid lookup_data[*] copy0_ready copy1_ready}]
foreach corner $corners {
  read_spef -corner $corner $input_spef
}

# The endpoints as the tables name them, with this session's pins.
proc is_endpoint_master {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}
set ::endpoint_pins [dict create]
foreach inst [$block getInsts] {
  if {![is_endpoint_master [$inst getMaster]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne ""} {
      dict set ::endpoint_pins [get_full_name $pin] $pin
    }
  }
}
foreach port [get_ports -filter "direction==output"] {
  dict set ::endpoint_pins [get_full_name $port] $port
}

# The port margin's endpoints: those under it whose worst setup path in this
# session starts at an input port other than a clock's (a path's pins run
# from its endpoint to its startpoint). Names are taken before the next
# query.
if {$::port_margin > $setup_margin} {
  set inputs [dict create]
  foreach port [get_ports -filter "direction==input"] {
    dict set inputs [get_full_name $port] 1
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict unset inputs [get_full_name $source]
    }
  }
  dict for {name row} $base {
    if {[lindex $row 0] >= $::port_margin || [string match scan_lockup_* $name] \
          || ![dict exists $::endpoint_pins $name]} {
      continue
    }
    # One path a clock group: the endpoint is a port's where any starts at
    # a data input.
    foreach end [find_timing_paths -path_delay max -to [dict get $::endpoint_pins $name] \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {[dict exists $inputs [get_full_name [lindex [[$end path] pins] end]]]} {
        dict set ::port_ends $name 1
      }
    }
  }
  puts "STAGE mgt_top endpoints [dict size $::port_ends] endpoints from input ports under\
    $::port_margin ps of setup"
}

proc slack_pair {object} {
  set pair {}
  foreach property {slack_max slack_min} {
    set value [get_property $object $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      set value ""
    }
    lappend pair $value
  }
  return $pair
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
# Delay cells and buffers from the slowest to the strongest.
set ::buf_order {}
foreach name {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f
              BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  lappend ::buf_order ${name}_ASAP7_75t_$tag
}

# Other sizes of a cell's function, from the weakest to the strongest: the
# buffer order above, or the gate's family (same name before the drive
# strength) without the sizes that the flow does not use.
proc size_order {master} {
  global tag
  if {[lsearch -exact $::buf_order $master] >= 0} {
    return $::buf_order
  }
  if {![regexp "^(\[A-Za-z0-9\]+?)x(\[0-9\]+)(f?)_ASAP7_75t_$tag\$" $master -> family]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$tag] {
    set name [get_name $cell]
    if {[regexp "^${family}x(\[0-9\]+)(f?)_ASAP7_75t_$tag\$" $name -> drive fast]} {
      lappend sizes [list $name [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]]
    }
  }
  return [lsort -unique [lmap item [lsort -real -index 1 [lsort -unique $sizes]] {lindex $item 0}]]
}

# Up to three sizes on the side asked for: faster (stronger) for setup,
# slower (weaker) for hold.
proc swap_masters {master side} {
  if {$::swap_kind eq "slow_vt"} {
    if {$side ne "hold" || ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base own]} {
      return {}
    }
    set index [lsearch -exact $::loaded_tags $own]
    if {$index < 0 || $index == [llength $::loaded_tags] - 1} {
      return {}
    }
    set twin ${base}_ASAP7_75t_[lindex $::loaded_tags [expr {$index + 1}]]
    if {![llength [get_lib_cells -quiet */$twin]] || [[ord::get_db] findMaster $twin] eq "NULL"} {
      return {}
    }
    if {![regexp {^HB[1-4]xp67_} $twin]} {
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin]} {
          return {}
        }
      }
    }
    return [list $twin]
  }
  if {$::swap_kind eq "vt"} {
    if {$side ne "setup" || ![regexp "^(.*)_ASAP7_75t_$::tag\$" $master -> base]} {
      return {}
    }
    # The flow's list of cells not to use names them for every Vt; the
    # delay cells are freed from it, as above.
    set twin ${base}_ASAP7_75t_$::swap_tag
    if {![llength [get_lib_cells -quiet */$twin]] || [[ord::get_db] findMaster $twin] eq "NULL"} {
      return {}
    }
    if {![regexp {^HB[1-4]xp67_} $twin]} {
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin]} {
          return {}
        }
      }
    }
    return [list $twin]
  }
  set order [size_order $master]
  set index [lsearch -exact $order $master]
  if {$index < 0} {
    return {}
  }
  if {$side eq "setup"} {
    return [lrange $order [expr {$index + 1}] [expr {$index + 3}]]
  }
  return [lreverse [lrange $order [expr {max(0, $index - 3)}] [expr {$index - 1}]]]
}

# Half the perimeter of the pins' box of the cell's longest signal net, in um.
proc longest_net_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set longest [expr {max($longest, $length)}]
  }
  return $longest
}

# The cells of an endpoint's worst path that may be swapped, by name (an
# edit frees the path objects): the delay cells and buffers anywhere on the
# path, and the last six other combinational cells before the endpoint. Each
# cell tried costs a timing update of its cone for every size, and a
# register-to-register path at the top runs through 25 cells.
proc path_cells {pin delay} {
  set buffers {}
  set gates {}
  foreach end [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 \
                 -endpoint_path_count 1] {
    foreach path_pin [[$end path] pins] {
      if {[get_property $path_pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_endpoint_master [$inst getMaster]]} {
        continue
      }
      if {$::swap_kind in {vt slow_vt}} {
        if {[llength [swap_masters $master [expr {$delay eq "max" ? "setup" : "hold"}]]]} {
          lappend gates [$inst getName]
        }
        continue
      }
      if {[llength [size_order $master]] < 2} {
        continue
      }
      if {$::max_net_um > 0 && [longest_net_um $inst] > $::max_net_um} {
        continue
      }
      if {[lsearch -exact $::buf_order $master] >= 0} {
        lappend buffers [$inst getName]
      } else {
        lappend gates [$inst getName]
      }
    }
  }
  if {$::swap_kind in {vt slow_vt}} {
    return $gates
  }
  return [concat $buffers [lrange $gates end-5 end]]
}

# Endpoints whose timing a swap of the cell can change: those behind the
# cell and behind the drivers of its inputs, through combinational cells.
# Returns "" where the cone is too large to read.
proc swap_endpoints {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set queue [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend queue [$driver getInst]
      }
    }
  }
  set seen [dict create]
  foreach start $queue {
    dict set seen [$start getName] 1
  }
  set ends [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        set port [sta::find_pin [$bterm getName]]
        if {$port ne "NULL" && $port ne ""} {
          dict set ends [get_full_name $port] 1
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[is_endpoint_master [$load_inst getMaster]]} {
          set pin [sta::find_pin [$load_inst getName]/[[$load getMTerm] getName]]
          if {$pin ne "NULL" && $pin ne ""} {
            dict set ends [get_full_name $pin] 1
          }
        } elseif {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend queue $load_inst
          if {[dict size $seen] > 600} {
            return ""
          }
        }
      }
    }
  }
  return [dict keys $ends]
}

proc end_slacks {ends} {
  set slacks [dict create]
  foreach name $ends {
    if {[dict exists $::endpoint_pins $name]} {
      dict set slacks $name [slack_pair [dict get $::endpoint_pins $name]]
    }
  }
  return $slacks
}

# The figures that a change from 'before' to 'after' in this session gives
# the endpoints, from their figures in 'table'.
proc predict {table before after} {
  set predicted [dict create]
  dict for {name pair} $before {
    if {![dict exists $table $name]} {
      continue
    }
    lassign [dict get $table $name] setup hold_slow hold_typical hold_fast
    lassign $pair max0 min0
    lassign [dict get $after $name] max1 min1
    set gain 0.0
    if {$max0 ne "" && $max1 ne ""} {
      set gain [expr {$max1 - $max0}]
      if {$setup < 1e8} {
        set setup [expr {$setup + $gain}]
      }
    }
    if {$min0 ne "" && $min1 ne "" && $hold_fast < 1e8} {
      set hold_fast [expr {$hold_fast + $min1 - $min0}]
    }
    if {$gain > 0} {
      if {$hold_slow < 1e8} {
        set hold_slow [expr {$hold_slow - $gain}]
      }
      if {$hold_typical < 1e8} {
        set hold_typical [expr {$hold_typical - $gain}]
      }
    }
    dict set predicted $name [list $setup $hold_slow $hold_typical $hold_fast]
  }
  return $predicted
}

# Whether the predicted figures keep every endpoint at the margins, or at its
# own figure where that lies under them. Returns the smallest margin left
# (over the margins), or "" where a figure breaks.
proc keeps_margins {table predicted} {
  global setup_margin hold_margin
  set least 1e9
  dict for {name row} $predicted {
    set old [dict get $table $name]
    foreach value $row reference $old margin [list [setup_target $name] $hold_margin $hold_margin $hold_margin] {
      if {$value >= 1e8} {
        continue
      }
      if {$value < min($margin, $reference) - 0.05} {
        set ::last_break [format "%s %.1f ps against %.1f" $name $value $reference]
        return ""
      }
      set least [expr {min($least, $value - $margin)}]
    }
  }
  return $least
}

proc endpoint_figure {row side} {
  lassign $row setup hold_slow hold_typical hold_fast
  if {$side eq "setup"} {
    return $setup
  }
  return [expr {min($hold_slow, $hold_typical, $hold_fast)}]
}

set ::swapped [dict create]
set ::mend_swaps {}
# The least gain of a swap at its endpoint, in ps: a slower Vt buys hold in
# smaller steps than a size does.
set ::min_gain [expr {$::swap_kind eq "slow_vt" ? 0.1 : 0.3}]
# The endpoints that each swapped cell can change (its cone), for undoing a
# slower-Vt swap that the sign-off tables show to break a figure.
set ::swap_cones [dict create]
set ::eco_start [clock seconds]

# Mends one endpoint on one side, a swap at a time. Returns the table with
# the predicted figures of the swaps kept.
proc mend_endpoint {table name side} {
  global setup_margin hold_margin max_steps
  set target [expr {$side eq "setup" ? [setup_target $name] : $hold_margin}]
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set pin [dict get $::endpoint_pins $name]
  for {set step 1} {$step <= $max_steps} {incr step} {
    set figure [endpoint_figure [dict get $table $name] $side]
    if {$figure >= $target} {
      break
    }
    set best {}
    set best_score -1e9
    foreach cell [path_cells $pin $delay] {
      set ends [swap_endpoints $cell]
      if {$ends eq "" || [lsearch -exact $ends $name] < 0} {
        continue
      }
      set inst [[ord::get_db_block] findInst $cell]
      set old [[$inst getMaster] getName]
      set before [end_slacks $ends]
      foreach master [swap_masters $old $side] {
        replace_cell $cell $master
        set after [end_slacks $ends]
        replace_cell $cell $old
        set predicted [predict $table $before $after]
        set least [keeps_margins $table $predicted]
        if {$least eq ""} {
          continue
        }
        set value [endpoint_figure [dict get $predicted $name] $side]
        if {$value < $figure + $::min_gain} {
          continue
        }
        # The endpoint's figure up to the margin first, then the least
        # margin left elsewhere.
        set score [expr {min($value, $target) * 1000.0 + min($least, 50.0)}]
        if {$score > $best_score} {
          set best_score $score
          set best [list $cell $old $master $predicted $value]
        }
      }
    }
    if {![llength $best]} {
      set line [format "endpoint ECO: %s %s %.1f ps left: no swap keeps the margins (%d s)" \
        $name $side $figure [expr {[clock seconds] - $::eco_start}]]
      puts $line
      append_report $::report $line
      break
    }
    lassign $best cell old master predicted value
    set slews [sta::max_slew_violation_count]
    replace_cell $cell $master
    if {[sta::max_slew_violation_count] > $slews} {
      replace_cell $cell $old
      puts "endpoint ECO: $cell to $master breaks a slew limit, undone"
      break
    }
    dict for {end row} $predicted {
      dict set table $end $row
    }
    lappend ::mend_swaps [list $cell $old [dict exists $::swapped $cell]]
    if {![dict exists $::swapped $cell]} {
      dict set ::swapped $cell $old
    }
    dict set ::swap_cones $cell [lsort -unique [concat \
      [expr {[dict exists $::swap_cones $cell] ? [dict get $::swap_cones $cell] : {}}] \
      [dict keys $predicted]]]
    set line [format "endpoint ECO: %s %s %.1f -> %.1f ps: %s %s -> %s (%d s)" \
      $name $side $figure $value $cell $old $master [expr {[clock seconds] - $::eco_start}]]
    puts $line
    append_report $::report $line
  }
  return $table
}

# Hold that no swap mends: a delay cell ahead of one input pin of the
# endpoint's worst hold path, beside that pin's cell. The pin is the one with
# the most setup slack among those whose net has that pin as its only load
# and runs under 20 um from its driver: insert_buffer drops the parasitics
# of the net that it splits, so only such a net is timed nearly as routed.
# The cell is sized up from BUFx2 along the delay cells until the endpoint
# meets the margin, and back one size where a size breaks a margin. Where
# BUFx2 costs the endpoint more setup than the margin leaves (in the first
# trial, on top-route-10's database, BUFx2 took 19 to 21 ps of setup at SS
# from endpoints that lacked 1 to 3 ps of hold at FF), BUFx2 stays as long
# as the endpoint keeps 0 ps of setup and every other figure its margin,
# and the endpoint's setup is then mended with swaps as above, which may
# give back hold only down to the margin: a delay cell that the path no
# longer needs in full gets shorter. Where that leaves the endpoint under
# the setup margin, the swaps are undone, the pin goes back to its net and
# the new cell is left without a load.
set ::hold_cells [lreverse [lrange $::buf_order 0 4]]
set ::new_cells [dict create]
proc insert_hold_cell {table name} {
  global hold_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [dict get $::endpoint_pins $name]
  set figure [endpoint_figure [dict get $table $name] hold]
  set pins {}
  foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    foreach path_pin [lrange [[$end path] pins] 1 end] {
      if {[get_property $path_pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  set best ""
  set best_setup -1e9
  foreach iterm $pins {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box0 [[$driver getInst] getBBox]
    set box1 [[$iterm getInst] getBBox]
    set distance [expr {(abs([$box0 xMin] + [$box0 xMax] - [$box1 xMin] - [$box1 xMax]) \
                           + abs([$box0 yMin] + [$box0 yMax] - [$box1 yMin] - [$box1 yMax])) / 2.0 / $dbu}]
    if {$distance > 20} {
      continue
    }
    set load [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set setup [lindex [slack_pair $load] 0]
    if {$setup ne "" && $setup > $best_setup} {
      set best_setup $setup
      set best [list $iterm $driver $load]
    }
  }
  if {$best eq ""} {
    set line [format "endpoint ECO: %s hold %.1f ps left: no short single-load net on its path" $name $figure]
    puts $line
    append_report $::report $line
    return $table
  }
  lassign $best iterm driver load
  set net_name [[$iterm getNet] getName]
  set ends [swap_endpoints [[$driver getInst] getName]]
  if {$ends eq "" || [lsearch -exact $ends $name] < 0} {
    puts "endpoint ECO: $name: the cone of [[$driver getInst] getName] is too large to read, left"
    return $table
  }
  set before [end_slacks $ends]
  set box [[$iterm getInst] getBBox]
  set n [expr {[dict size $::new_cells] + 1}]
  insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins $load \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name $::cell_prefix$n -net_name ${::cell_prefix}_net$n
  set cell ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set cell [[$other getInst] getName]
    }
  }
  dict set ::new_cells $cell 1
  set saved $table
  set kept ""
  set kept_predicted {}
  foreach master $::hold_cells {
    replace_cell $cell $master
    set predicted [predict $table $before [end_slacks $ends]]
    if {[keeps_margins $table $predicted] eq ""} {
      break
    }
    set kept $master
    set kept_predicted $predicted
    if {[endpoint_figure [dict get $predicted $name] hold] >= $hold_margin} {
      break
    }
  }
  set ::mend_swaps {}
  if {$kept eq ""} {
    # BUFx2 with the endpoint's own setup margin eased to 0 ps.
    replace_cell $cell [lindex $::hold_cells 0]
    set predicted [predict $table $before [end_slacks $ends]]
    set setup_margin $::setup_margin
    set ::setup_margin 0.0
    set keeps [keeps_margins $table $predicted]
    set ::setup_margin $setup_margin
    set others 1
    dict for {end row} $predicted {
      if {$end ne $name && [lindex $row 0] < min($::setup_margin, [lindex [dict get $table $end] 0]) - 0.05} {
        set others 0
      }
    }
    if {$keeps ne "" && $others} {
      set kept [lindex $::hold_cells 0]
      dict for {end row} $predicted {
        dict set table $end $row
      }
      set line [format "endpoint ECO: %s hold %.1f -> %.1f ps, setup %.1f ps: %s (%s) ahead of %s, setup to mend" \
        $name $figure [endpoint_figure [dict get $table $name] hold] [lindex [dict get $table $name] 0] \
        $cell $kept [get_full_name $load]]
      puts $line
      append_report $::report $line
      set table [mend_endpoint $table $name setup]
      if {[lindex [dict get $table $name] 0] < $::setup_margin \
            || [endpoint_figure [dict get $table $name] hold] < min($hold_margin, $figure + 0.3)} {
        foreach swap [lreverse $::mend_swaps] {
          lassign $swap swapped_cell old_master was_swapped
          replace_cell $swapped_cell $old_master
          if {!$was_swapped} {
            dict unset ::swapped $swapped_cell
          }
        }
        set ::last_break "setup not mended by swaps"
        set kept ""
        set table $saved
      }
    }
  } else {
    replace_cell $cell $kept
    dict for {end row} $kept_predicted {
      dict set table $end $row
    }
  }
  if {$kept eq ""} {
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    set line [format "endpoint ECO: %s hold %.1f ps left: a delay cell ahead of %s breaks a margin (%s), %s left without a load" \
      $name $figure [get_full_name $load] $::last_break $cell]
    puts $line
    append_report $::report $line
    return $table
  }
  set line [format "endpoint ECO: %s hold %.1f -> %.1f ps, setup %.1f ps: %s (%s) ahead of %s (%d s)" \
    $name $figure [endpoint_figure [dict get $table $name] hold] [lindex [dict get $table $name] 0] \
    $cell $kept [get_full_name $load] [expr {[clock seconds] - $::eco_start}]]
  puts $line
  append_report $::report $line
  return $table
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# A Vt swap moves no cell and routes no net.
if {$::swap_kind eq "sizes"} {
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
}

# A Vt swap to a faster cell mends setup only, since it cannot give hold
# back; one to a slower cell mends hold only.
set sides [dict get {sizes {setup hold} vt setup slow_vt hold} $::swap_kind]
set table $base
foreach side $sides {
  lassign [table_misses $table] setup_misses hold_misses
  set misses [expr {$side eq "setup" ? $setup_misses : $hold_misses}]
  foreach item $misses {
    set name [lindex $item 0]
    if {![string match $::only $name]} {
      continue
    }
    if {![dict exists $::endpoint_pins $name]} {
      puts "endpoint ECO: $name is not an endpoint of this session, left"
      continue
    }
    set table [mend_endpoint $table $name $side]
  }
}
lassign [table_misses $table] setup_misses hold_misses
if {$::swap_kind eq "sizes"} {
  foreach item $hold_misses {
    if {[string match $::only [lindex $item 0]]} {
      set table [insert_hold_cell $table [lindex $item 0]]
    }
  }
}
lassign [table_misses $table] setup_misses hold_misses
foreach item [concat $setup_misses $hold_misses] {
  set line [format "endpoint ECO: predicted under the margins: %s" $item]
  puts $line
  append_report $report $line
}
puts "STAGE mgt_top endpoints swaps [dict size $::swapped], delay cells [dict size $::new_cells], predicted [llength $setup_misses] under\
  $setup_margin ps of setup, [llength $hold_misses] under $hold_margin ps of hold"

if {[dict size $::swapped] == 0 && [dict size $::new_cells] == 0} {
  puts "STAGE mgt_top endpoints nothing swapped"
  file copy -force $input_db $build/$output_stage.odb
  file copy -force $input_spef $build/reports/$output_stage.spef
  exit 0
}

# -----------------------------------------------------------------------------
# Legalisation and routing of the swapped cells
# -----------------------------------------------------------------------------
if {$::swap_kind in {vt slow_vt}} {
  # Same outlines and pins: every cell and wire stays where it was.
  set counted [expr {$::swap_kind eq "vt" ? $::swap_tag : [lindex $::loaded_tags end]}]
  set vt_cells 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_$counted [[$inst getMaster] getName]]} {
      incr vt_cells
    }
  }
  puts "STAGE $level endpoints cells of the swapped Vt $vt_cells, nets routed again 0"
  write_stage $output_stage
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::swapped [$inst getName]] || [dict exists $::new_cells [$inst getName]] \
          || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [dict create]
  foreach name [concat [dict keys $::swapped] [dict keys $::new_cells]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set changed [$net getName] 1
    }
  }
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "STAGE mgt_top endpoints nets routed again [dict size $changed]"
  global_route -end_incremental -congestion_report_file $build/reports/${::tag_prefix}_congestion.rpt

  filler_placement [list \
    DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
    DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
    FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
  check_placement -verbose
  global_connect
  check_supplies

  eco_detailed_route \
    -output_drc $build/reports/${output_stage}_drc.rpt \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build/reports/${::tag_prefix}_antennas.txt]
  puts [format "STAGE %s endpoints utilization %.1f%%" $level [utilization_without_fill]]
  puts "STAGE $level endpoints DRC violations $violations"
  puts "STAGE $level endpoints antenna nets $antennas"
  if {$violations > 0} {
    write_db $build/$output_stage-failed.odb
    error "$level: the endpoint ECO left $violations routing violations, see $build/reports/${output_stage}_drc.rpt"
  }
  write_stage $output_stage
}

# -----------------------------------------------------------------------------
# Sign-off figures of the result
# -----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own (as in 5_6_port_paths).
set output_spef $build/reports/$output_stage.spef
if {$::swap_kind eq "slow_vt"} {
  # No wire changed, so the input's extraction is the output's.
  file copy -force $input_spef $output_spef
} else {
  exec env EXTRACT_DB=$build/$output_stage.odb EXTRACT_SPEF=$output_spef \
    openroad -no_init -no_splash -exit -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr
}
set result [endpoint_tables $build/$output_stage.odb $output_spef routed]

# Slower-Vt swaps whose cone holds an endpoint that the tables show under
# the least of its earlier figure and the margins are undone, and the
# tables made again. A swap's setup cost is predicted in the flow's mode,
# and the sign-off modes may differ from it by a few tenths of a ps; 0.1 ps
# is allowed for that.
proc broken_endpoints {before after} {
  set broken {}
  dict for {name row} $after {
    if {![dict exists $before $name]} {
      continue
    }
    set old [dict get $before $name]
    foreach value $row reference $old margin [list [setup_target $name] $::hold_margin $::hold_margin $::hold_margin] \
            side {setup hold_slow hold_typical hold_fast} {
      if {$value >= 1e8 || $reference >= 1e8 || ($side eq "setup" && [string match scan_lockup_* $name])} {
        continue
      }
      if {$value < min($margin, $reference) - 0.1} {
        lappend broken [list $name $side $value $reference]
      }
    }
  }
  return $broken
}
if {$::swap_kind eq "slow_vt"} {
  for {set check 1} {$check <= 3} {incr check} {
    set broken [broken_endpoints $base $result]
    if {![llength $broken]} {
      break
    }
    set undo [dict create]
    foreach item $broken {
      lassign $item name side value reference
      set line [format "endpoint ECO: routed, %s %s %.1f ps, was %.1f" $name $side $value $reference]
      puts $line
      append_report $report $line
      dict for {cell cone} $::swap_cones {
        if {[dict exists $::swapped $cell] && [lsearch -exact $cone $name] >= 0} {
          dict set undo $cell 1
        }
      }
    }
    if {![dict size $undo]} {
      puts "STAGE $level endpoints [llength $broken] figures broken by no swap's cone"
      break
    }
    foreach cell [dict keys $undo] {
      replace_cell $cell [dict get $::swapped $cell]
      dict unset ::swapped $cell
    }
    puts "STAGE $level endpoints check $check: [llength $broken] figures broken,\
      [dict size $undo] swaps undone, [dict size $::swapped] kept"
    write_stage $output_stage
    set result [endpoint_tables $build/$output_stage.odb $output_spef routed_check$check]
  }
  puts "STAGE $level endpoints slower-Vt swaps kept [dict size $::swapped]: [dict keys $::swapped]"
}
lassign [table_misses $result] setup_misses hold_misses
foreach item [concat $setup_misses $hold_misses] {
  set line [format "endpoint ECO: routed, under the margins: %s" $item]
  puts $line
  append_report $report $line
}
set worst_setup 1e9
set worst_hold 1e9
dict for {name row} $result {
  set worst_setup [expr {min($worst_setup, [endpoint_figure $row setup])}]
  set worst_hold [expr {min($worst_hold, [endpoint_figure $row hold])}]
}
puts [format "STAGE %s endpoints routed: setup %.1f ps, hold %.1f ps over every sign-off mode and corner" \
  $level $worst_setup $worst_hold]
puts [format "STAGE %s %s %d s" $level $output_stage [expr {[clock seconds] - $stage_start}]]
