# =============================================================================
# bist_netlist_sim.tcl
# Memory BIST on the flat netlist with injected faults
# =============================================================================

source [file join [file dirname [info script]] sim_common.tcl]

set options  [read_options [list -design design.json -work build/checks/bist -threads 3 \
  -sram_model $repository/tb/models/fakeram_256x64.sv -runs "good same_read two_reads tap_start"]]
set work     [dict get $options -work]
set netlists [dict get $options -netlist]
set design   [dict get $options -design]
set model    [dict get $options -sram_model]

require [concat $netlists [list $design $model]]
file mkdir $work

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The project's testbench checks every BIST register read through the ring
# and the TAP against its model, which takes the faults from the same
# plusargs as the SRAM model. The reads are also printed by
# bist_netlist_sim.sv and checked here against the faults injected, so a
# fault shared by the model and the design is still seen. Macro m of a slice
# is 2b + w.
#
# The netlist writer names a slice's SRAM by an escaped, flattened name
# (\u_sram_b1_local.u_macro), which Verilator and Icarus both print as
# u_sram_b1_local.u_macro, so the RTL-style path u_slice3.u_sram_b1_local
# finds the macro in the netlist as well.
set macro_names {0 u_sram_b0_fabric 1 u_sram_b0_local 2 u_sram_b1_fabric 3 u_sram_b1_local}

# Each run names the bench's test and its faults, {slice macro address}.
# The bist test starts BIST from the TAP and then from the ring, and
# bist_fault starts it from the ring in the table clear. In two_reads, macro
# 3 of slice 5 fails at a lower address than macro 0, so its record must name
# macro 3 although macro 0 fails too.
set all_runs {
  good        {bist       {}}
  same_read   {bist_fault {{3 3 42} {3 1 42} {6 0 200}}}
  two_reads   {bist_fault {{5 3 17} {5 0 99} {0 2 255} {7 1 0}}}
  tap_start   {bist       {{2 2 130} {2 1 201} {4 3 64}}}
}
set runs {}
foreach name [dict get $options -runs] {
  if {![dict exists $all_runs $name]} {
    fail "no run named $name"
  }
  lappend runs $name [dict get $all_runs $name]
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
set bench_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))} $design]
set package     $repository/rtl/mgt_pkg.sv
set netlists    [lsearch -all -inline -not -exact [lmap path $netlists {file normalize $path}] $package]
cell_models assign $work/cells.v $netlists

set build [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j [dict get $options -threads] --top-module mgt_tb -Mdir $work/obj -o bist_bench \
  $package {*}$netlists $work/cells.v $model {*}$bench_files $repository/scripts/bist_netlist_sim.sv]
if {[catch {exec {*}$build > $work/build.log 2>@1}]} {
  puts [exec tail -n 20 $work/build.log]
  fail "Verilator could not build the bench on the netlist"
}
puts "bist_netlist_sim: bench built on [llength $netlists] netlists ([elapsed] s)"

# -----------------------------------------------------------------------------
# Result checks
# -----------------------------------------------------------------------------
# Every read of a faulty word fails and the first reads ascend, so a slice's
# record holds its lowest faulty address, with the lowest macro there. The
# last reads of BIST_FAIL and BIST_FIRST, and the STATUS read just before
# them, are those that follow the last BIST run. The ring reads every
# register. The bench reads STATUS, BIST_FAIL and at most two records of
# failing slices through the TAP, so a failing run must show one of them.
proc expected_results {faults} {
  set fail 0
  set first [dict create]
  foreach fault [lsort -integer -index 2 [lsort -integer -index 1 $faults]] {
    lassign $fault slice macro address
    set fail [expr {$fail | (1 << (4 * $slice + $macro))}]
    if {![dict exists $first $slice]} {
      dict set first $slice [expr {(1 << 31) | ($macro << 8) | $address}]
    }
  }
  set expected [dict create 2 [expr {$fail ? 0x19 : 0x09}] 4 $fail]
  for {set slice 0} {$slice < 8} {incr slice} {
    dict set expected [expr {8 + $slice}] [expr {[dict exists $first $slice] ? [dict get $first $slice] : 0}]
  }
  list $fail $first $expected
}

proc observed_results {prefix lines} {
  set observed [dict create]
  set status ""
  foreach line $lines {
    if {![regexp "^$prefix (\[0-9a-f\]{2}) (\[0-9a-f\]{8})\$" $line -> address value]} {
      continue
    }
    set address [scan $address %x]
    set value   [scan $value %x]
    if {$address == 2} {
      set status $value
      continue
    }
    if {$address == 4 && $status ne ""} {
      dict set observed 2 $status
    }
    dict set observed $address $value
  }
  return $observed
}

proc register_name {address} {
  expr {$address == 2 ? "STATUS" : $address == 4 ? "BIST_FAIL" : "slice [expr {$address - 8}] BIST_FIRST"}
}

proc check_results {name faults lines} {
  lassign [expected_results $faults] fail first expected
  set wrong 0

  # Ring
  set observed [observed_results BIST_READ $lines]
  dict for {address value} $expected {
    if {![dict exists $observed $address]} {
      puts "  $name: no ring read of [register_name $address] after BIST"
      incr wrong
    } elseif {[dict get $observed $address] != $value} {
      puts [format "  %s: %s %08x, expected %08x" $name [register_name $address] [dict get $observed $address] $value]
      incr wrong
    }
  }

  # TAP
  set observed [observed_results BIST_TAP_READ $lines]
  set tap_records 0
  dict for {address value} $expected {
    if {![dict exists $observed $address]} {
      if {$address <= 4} {
        puts "  $name: no TAP read of [register_name $address] after BIST"
        incr wrong
      }
      continue
    }
    if {$address >= 8} {
      incr tap_records
    }
    if {[dict get $observed $address] != $value} {
      puts [format "  %s: %s %08x, expected %08x, read through the TAP" $name [register_name $address] \
        [dict get $observed $address] $value]
      incr wrong
    }
  }
  if {$fail != 0 && $tap_records == 0} {
    puts "  $name: no TAP read of a failing slice's BIST_FIRST"
    incr wrong
  }
  if {$wrong} {
    return 0
  }

  # Summary
  if {$fail == 0} {
    puts "  STATUS 00000009, BIST_FAIL 00000000 and every BIST_FIRST 0 through the ring, STATUS and BIST_FAIL through the TAP"
  }
  foreach slice [lsort -integer [dict keys $first]] {
    set record [dict get $first $slice]
    set macros {}
    for {set macro 0} {$macro < 4} {incr macro} {
      if {($fail >> (4 * $slice + $macro)) & 1} {
        lappend macros $macro
      }
    }
    set paths ring
    if {[dict exists $observed [expr {8 + $slice}]]} {
      set paths "ring and TAP"
    }
    puts [format "  slice %d: fail bits for macros %s, BIST_FIRST %08x (macro %d address %d), read through the %s" \
      $slice [join $macros ,] $record [expr {($record >> 8) & 3}] [expr {$record & 0xff}] $paths]
  }
  return 1
}

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------
# The runs go CHECK_THREADS at a time, each with its own log.
set threads [dict get $options -threads]
set pending {}
foreach {name run} $runs {
  lassign $run test faults
  set arguments [list +period_ns=1.0 +test=$test]
  set index 0
  foreach fault $faults {
    lassign $fault slice macro address
    lappend arguments "+sram_fault$index=u_slice$slice.[dict get $macro_names $macro]:$address"
    incr index
  }
  lappend pending [list $name $faults $arguments]
}

set failed  {}
set running {}
while {[llength $pending] || [llength $running]} {
  while {[llength $pending] && [llength $running] < $threads} {
    lassign [lindex $pending 0] name faults arguments
    set pending [lrange $pending 1 end]
    set channel [open |[concat [list $work/obj/bist_bench] $arguments [list >& $work/$name.log]] w]
    lappend running [list $channel $name $faults $arguments [clock seconds]]
  }

  lassign [lindex $running 0] channel name faults arguments run_start
  set running [lrange $running 1 end]
  catch {close $channel}
  set seconds [expr {[clock seconds] - $run_start}]
  set log [open $work/$name.log]
  set lines [split [read $log] \n]
  close $log
  foreach line $lines {
    regexp {walltime ([0-9.]+) s} $line -> seconds
  }
  set seconds [expr {round($seconds)}]

  set bench_passed [expr {[lsearch -exact $lines "BENCH PASS"] >= 0 && [lsearch -glob $lines "*BENCH FAIL*"] < 0}]
  if {$bench_passed} {
    puts "bist_netlist_sim: run $name, bench passed ($seconds s): [join [lrange $arguments 1 end] { }]"
  } else {
    puts "bist_netlist_sim: run $name, bench FAILED ($seconds s), see $work/$name.log"
    foreach line [concat [lsearch -all -inline -glob $lines "*BENCH*"] \
        [lrange [lsearch -all -inline -glob $lines "ERROR*"] 0 4]] {
      puts "  $line"
    }
  }
  if {![check_results $name $faults $lines] || !$bench_passed} {
    lappend failed $name
  }
}

if {[llength $failed]} {
  fail "runs [join $failed {, }] ([elapsed] s)"
}
puts "bist_netlist_sim: PASS [expr {[llength $runs] / 2}] runs ([elapsed] s)"
