# =============================================================================
# leaf_vt.tcl
# Hold at registers on a late clock leaf, by Vt swaps of the leaf's buffers
# on the routed database
# =============================================================================

# Stage 5_10_leaf_vt, after the slices' clock trunk (5_9_clock_vt). In
# top-route-16 the endpoint ECO (5_7_endpoints) left three hold misses at FF
# in shift, down to -6.6 ps, on the update skid buffer's second_data[64],
# [66] and [67]: paths from update_valid, whose setup at SS in func kept
# only 14 ps, less than a delay cell costs for the hold it buys (about
# 2.75 ps of setup at SS for each ps of hold at FF). All three registers
# hang on one leaf of the core clock tree, behind a balancing buffer that
# drives that leaf alone. A faster leaf moves those registers' clock
# earlier: every path into them gains hold and loses setup by the clock's
# change, which at FF is about two thirds of that at SS for a clock
# buffer, and every path from them loses hold and gains setup.
#
# This stage makes that move without moving a cell or a wire: a buffer may
# take the same cell in the last Vt that ASAP7_USE_VT names (SLVT), which
# has the same outline and pins and is faster, so the extraction stays
# valid.
#   1. Every endpoint's setup and hold in each sign-off mode at each corner
#      is read from the input's tables (5_9_clock_vt's, endpoint_table.tcl).
#      The registers with an endpoint that misses hold are the stage's
#      targets. Those that keep some hold but less than the margin are left:
#      in a trial on top-route-16's 5_7_endpoints database, taking them too
#      swapped three more leaves and broke the setup of 20 endpoints.
#   2. Each round swaps, for every target still missing hold, one buffer
#      of its clock. First the buffers of the branch by which a clock port
#      named in LEAF_VT_BRANCHES enters the clock mux above the register,
#      each driving the one below alone (next_branch_buffer below): in
#      top-route-16, tck's branch into the core clock mux, which only shift
#      times, so that the registers behind that mux move earlier in shift
#      alone. Then the buffer that drives the register's clock pin, and
#      in later rounds the buffer that drives the one swapped before, as
#      long as that buffer drives nothing else, so that no register off the
#      leaf moves.
#   3. After each round the tables are made again on the round's database.
#      The round is kept only where every endpoint keeps, in every mode and
#      at every corner, the least of its figure before the round and the
#      margin (LEAF_VT_HOLD_MARGIN of hold, LEAF_VT_SETUP_MARGIN of setup;
#      the scan lockup latches' setup is left out, as they read 0 ps where
#      they borrow). A round that breaks this is undone, and its buffers
#      are not tried again, nor those above them. The stage ends when no
#      target is left, when a round has nothing to swap, or after
#      LEAF_VT_ROUNDS rounds.
# Reads build/mgt_top/5_9_clock_vt.odb, its extraction and its tables,
# writes build/mgt_top/5_10_leaf_vt.odb, its extraction (the input's, since
# no wire changes) and its tables.
#
# Settings, from the environment:
#   LEAF_VT_HOLD_MARGIN, LEAF_VT_SETUP_MARGIN   in ps;
#   LEAF_VT_ROUNDS                              the most rounds;
#   LEAF_VT_BRANCHES                            clock ports whose own
#                                               branch into a clock mux
#                                               may be swapped.

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/report_util.tcl

file mkdir $build/reports
file mkdir $build/logs

set input_stage  5_9_clock_vt
set output_stage 5_10_leaf_vt
set input_db   $build/$input_stage.odb
set input_spef $build/reports/$input_stage.spef
set output_spef $build/reports/$output_stage.spef
set report     $build/reports/${output_stage}_timing.txt
file delete $report

foreach name {LEAF_VT_HOLD_MARGIN LEAF_VT_SETUP_MARGIN LEAF_VT_ROUNDS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "leaf Vt: $name is not set to a number"
  }
}
set hold_margin  $::env(LEAF_VT_HOLD_MARGIN)
set setup_margin $::env(LEAF_VT_SETUP_MARGIN)
set max_rounds   $::env(LEAF_VT_ROUNDS)
set branches     [expr {[info exists ::env(LEAF_VT_BRANCHES)] ? $::env(LEAF_VT_BRANCHES) : ""}]
if {[llength $vts] < 2} {
  error "leaf Vt: a Vt swap needs a second Vt in ASAP7_USE_VT ($vts)"
}

read_db $input_db
set swap_tag [vt_tag [lindex $vts end]]
set swap_lef [glob $platform/lef/asap7sc7p5t_28_${swap_tag}_1x_*.lef]
if {[[ord::get_db] findLib [file rootname [file tail $swap_lef]]] eq "NULL"} {
  read_lef -library $swap_lef
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
set modes   {func bist shift}
set table_corners {slow typical fast}

# Reads one table into a dict: endpoint name -> {setup hold}. A table that
# is missing or cut short stops the stage.
proc read_table {path} {
  if {![file exists $path]} {
    error "leaf Vt: no table $path"
  }
  set stream [open $path r]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set last [lindex $lines end]
  if {[lindex $last 0] ne "END" || [lindex $last 1] != [llength $lines] - 1} {
    error "leaf Vt: table $path is cut short"
  }
  set table [dict create]
  foreach line [lrange $lines 0 end-1] {
    lassign $line name setup hold
    dict set table $name [list $setup $hold]
  }
  return $table
}

# Makes the tables of a database, a session for each mode and corner, side
# by side, and returns them as a dict: "mode corner" -> table.
proc make_tables {database label} {
  global build modes table_corners input_spef
  set script ""
  set files {}
  foreach mode $modes {
    foreach corner $table_corners {
      set out $build/reports/${label}_${mode}_$corner.table
      set log $build/logs/${label}_${mode}_$corner.log
      file delete $out
      lappend files [list $mode $corner $out]
      append script "env TABLE_DB=$database TABLE_SPEF=$input_spef TABLE_MODE=$mode\
        CORNER=$corner TABLE_OUT=$out openroad -no_init -no_splash -exit -threads 1\
        flow/mgt_top/endpoint_table.tcl > $log 2>&1 &\n"
    }
  }
  append script "wait\n"
  exec bash -c $script
  set tables [dict create]
  foreach item $files {
    lassign $item mode corner out
    dict set tables "$mode $corner" [read_table $out]
  }
  return $tables
}

proc read_tables {label} {
  global build modes table_corners
  set tables [dict create]
  foreach mode $modes {
    foreach corner $table_corners {
      dict set tables "$mode $corner" [read_table $build/reports/${label}_${mode}_$corner.table]
    }
  }
  return $tables
}

# Worst setup (lockup latches left out) and hold of each table, as stage
# lines.
proc report_tables {tables tag} {
  global report level
  set all_setup 1e9
  set all_hold 1e9
  dict for {key table} $tables {
    lassign $key mode corner
    set worst_setup 1e9
    set worst_hold 1e9
    set setup_misses 0
    set hold_misses 0
    dict for {name figures} $table {
      lassign $figures setup hold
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
    set line [format "STAGE %s leaf_vt %s %s %s setup %.1f ps (%d under 0) hold %.1f ps (%d under 0)" \
      $level $tag $mode $corner $worst_setup $setup_misses $worst_hold $hold_misses]
    puts $line
    append_report $report $line
  }
  set line [format "STAGE %s leaf_vt %s: setup %.1f ps outside the lockup latches, hold %.1f ps over every sign-off mode and corner" \
    $level $tag $all_setup $all_hold]
  puts $line
  append_report $report $line
}

# Endpoints that miss hold in any table: name -> worst hold.
proc hold_targets {tables} {
  set targets [dict create]
  dict for {key table} $tables {
    dict for {name figures} $table {
      set hold [lindex $figures 1]
      if {$hold ne "-" && $hold < 0} {
        if {![dict exists $targets $name] || $hold < [dict get $targets $name]} {
          dict set targets $name $hold
        }
      }
    }
  }
  return $targets
}

# Endpoints that a round left under the least of their earlier figure and
# the margin, as lines. A swap moves the registers' mean arrival a little,
# and with it every port budget (the constraints count them from the
# register nearest the mean), so an endpoint far from the swapped buffers
# may move by a few hundredths of a ps; 0.1 ps is allowed for that. Where
# the mean moves far enough to make another register the nearest, the
# budgets jump by up to 2 ps (a trial on top-route-16's 5_7_endpoints
# database), and the check counts that as it comes.
set ::tolerance 0.1
proc broken_figures {before after} {
  global hold_margin setup_margin
  set broken {}
  dict for {key table} $after {
    set old_table [dict get $before $key]
    dict for {name figures} $table {
      if {![dict exists $old_table $name]} {
        continue
      }
      lassign $figures setup hold
      lassign [dict get $old_table $name] old_setup old_hold
      if {$setup ne "-" && $old_setup ne "-" && ![string match scan_lockup_* $name] \
            && $setup < min($old_setup, $setup_margin) - $::tolerance} {
        lappend broken [format "%s %s setup %.1f ps, was %.1f" $key $name $setup $old_setup]
      }
      if {$hold ne "-" && $old_hold ne "-" && $hold < min($old_hold, $hold_margin) - $::tolerance} {
        lappend broken [format "%s %s hold %.1f ps, was %.1f" $key $name $hold $old_hold]
      }
    }
  }
  return $broken
}

# -----------------------------------------------------------------------------
# Clock branches
# -----------------------------------------------------------------------------
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The buffer that drives a net, or "".
proc driving_buffer {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# The register instance of an endpoint, or "" where the endpoint is not a
# register's (a slice's input, a port, a clock gate).
proc endpoint_register {name} {
  global block
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc clock_net {register} {
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc faster {master} {
  global swap_tag
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$swap_tag faster
  return $faster
}

proc is_swapped {inst} {
  global swap_tag
  return [string match *_ASAP7_75t_$swap_tag [[$inst getMaster] getName]]
}

# The next buffer to swap on a register's branch: the first buffer from the
# register up that is not yet swapped, going past a swapped one only where
# the buffer above drives that one alone. "" where there is none.
proc next_buffer {register} {
  set buffer [driving_buffer [clock_net $register]]
  while {$buffer ne ""} {
    if {![is_swapped $buffer]} {
      if {[dict exists $::refused [$buffer getName]]} {
        return ""
      }
      return $buffer
    }
    set net [[input_iterm $buffer] getNet]
    set above [driving_buffer $net]
    if {$above eq ""} {
      return ""
    }
    set loads 0
    foreach iterm [[[output_iterm $above] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      return ""
    }
    set buffer $above
  }
  return ""
}

# Whether a net's fan-in reaches the named port within depth cells.
proc reaches_port {net port depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [reaches_port [$input getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The next buffer to swap on a clock port's own branch into the clock mux
# above a register: from the register up through buffers to the first cell
# that is not one (the mux), then the buffer that drives the mux's input
# from the port named in branches, and above it, as long as each drives the
# one below alone. Only the mode in which that port passes the mux times
# through these buffers (tck in shift), so no other mode moves. "" where
# there is none.
proc next_branch_buffer {register} {
  global branches
  set net [clock_net $register]
  set mux ""
  for {set steps 0} {$steps < 40 && $net ne "NULL"} {incr steps} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      set mux $driver
      break
    }
    set net [[input_iterm $driver] getNet]
  }
  if {$mux eq ""} {
    return ""
  }
  foreach port $branches {
    foreach input [$mux getITerms] {
      if {![$input isInputSignal] || ![reaches_port [$input getNet] $port 8]} {
        continue
      }
      set below $input
      while {1} {
        set net [$below getNet]
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set buffer [driving_buffer $net]
        if {$buffer eq "" || $loads != 1} {
          break
        }
        if {![is_swapped $buffer]} {
          if {[dict exists $::refused [$buffer getName]]} {
            break
          }
          return $buffer
        }
        set below [input_iterm $buffer]
      }
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
set tables [read_tables $input_stage]
report_tables $tables start
set swapped {}
set ::refused [dict create]
set rounds 0
while {$rounds < $max_rounds} {
  set targets [hold_targets $tables]
  if {[dict size $targets] == 0} {
    puts "STAGE $level leaf_vt no endpoint misses hold"
    break
  }
  set round_swaps {}
  dict for {name hold} $targets {
    set register [endpoint_register $name]
    if {$register eq ""} {
      set line [format "leaf Vt: %s hold %.1f ps: not a register's input, left" $name $hold]
      puts $line
      append_report $report $line
      continue
    }
    set buffer ""
    if {[llength $branches]} {
      set buffer [next_branch_buffer $register]
    }
    if {$buffer eq ""} {
      set buffer [next_buffer $register]
    }
    if {$buffer eq ""} {
      set line [format "leaf Vt: %s hold %.1f ps: no buffer left to swap on its clock branch" $name $hold]
      puts $line
      append_report $report $line
      continue
    }
    set buffer_name [$buffer getName]
    if {[lsearch -exact [dict keys $round_swaps] $buffer_name] < 0} {
      dict set round_swaps $buffer_name [[$buffer getMaster] getName]
    }
    set line [format "leaf Vt: %s hold %.1f ps: %s (%s) to %s" $name $hold $buffer_name \
      [[$buffer getMaster] getName] [faster [[$buffer getMaster] getName]]]
    puts $line
    append_report $report $line
  }
  if {[dict size $round_swaps] == 0} {
    puts "STAGE $level leaf_vt nothing left to swap"
    break
  }
  incr rounds
  dict for {name master} $round_swaps {
    replace_cell $name [faster $master]
  }
  set database $build/${output_stage}_round$rounds.odb
  write_db $database
  set new_tables [make_tables $database ${output_stage}_round$rounds]
  report_tables $new_tables round$rounds
  set broken [broken_figures $tables $new_tables]
  if {[llength $broken]} {
    foreach line $broken {
      puts "leaf Vt: round $rounds breaks $line"
      append_report $report "round $rounds breaks $line"
    }
    dict for {name master} $round_swaps {
      replace_cell $name $master
      dict set ::refused $name 1
    }
    puts "STAGE $level leaf_vt round $rounds undone: [llength $broken] figures broken"
    continue
  }
  lappend swapped {*}[dict keys $round_swaps]
  set tables $new_tables
}
puts "STAGE $level leaf_vt swaps [llength $swapped]: $swapped"
append_report $report "swapped: $swapped"

write_stage $output_stage
# No wire changed, so the input's extraction is the output's.
file copy -force $input_spef $output_spef
# The tables of the result: the last kept round's, or the input's.
foreach mode $modes {
  foreach corner $table_corners {
    set out $build/reports/${output_stage}_${mode}_$corner.table
    file delete $out
    set stream [open $out w]
    set count 0
    dict for {name figures} [dict get $tables "$mode $corner"] {
      lassign $figures setup hold
      puts $stream "$name $setup $hold"
      incr count
    }
    puts $stream "END $count"
    close $stream
  }
}
report_tables $tables routed
puts [format "STAGE %s %s %d s" $level $output_stage [expr {[clock seconds] - $stage_start}]]
