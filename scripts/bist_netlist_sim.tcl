# =============================================================================
# bist_netlist_sim.tcl
# Memory BIST on the flat netlist with injected faults
# =============================================================================

source [file join [file dirname [info script]] sim_common.tcl]

set options  [read_options [list -design design.json -work build/checks/bist -threads 3 \
  -sram_model $repository/tb/models/fakeram_256x64.sv -runs "good same_read two_reads"]]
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
# plusargs as the SRAM model. Macro m of a slice is 2b + w.
#
# The netlist writer names a slice's SRAM by an escaped, flattened name
# (\u_sram_b1_local.u_macro), which Verilator and Icarus both print as
# u_sram_b1_local.u_macro, so the RTL-style path u_slice3.u_sram_b1_local
# finds the macro in the netlist as well.
set macro_names {0 u_sram_b0_fabric 1 u_sram_b0_local 2 u_sram_b1_fabric 3 u_sram_b1_local}
# Each fault is {slice macro address}.
set all_runs {
  good        {}
  same_read   {{3 3 42} {3 1 42} {6 0 200}}
  two_reads   {{5 0 17} {5 3 99} {0 2 255} {7 1 0}}
}
set runs {}
foreach name [dict get $options -runs] {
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
  $package {*}$netlists $work/cells.v $model {*}$bench_files]
if {[catch {exec {*}$build > $work/build.log 2>@1}]} {
  puts [exec tail -n 20 $work/build.log]
  fail "Verilator could not build the bench on the netlist"
}
puts "bist_netlist_sim: bench built on [llength $netlists] netlists ([elapsed] s)"

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------
# The runs go CHECK_THREADS at a time, each with its own log.
set threads [dict get $options -threads]
set pending {}
foreach {name faults} $runs {
  set arguments [list +period_ns=1.0]
  if {[llength $faults]} {
    lappend arguments +test=bist_fault
    set index 0
    foreach fault $faults {
      lassign $fault slice macro address
      lappend arguments "+sram_fault$index=u_slice$slice.[dict get $macro_names $macro]:$address"
      incr index
    }
  } else {
    lappend arguments +test=bist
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

  if {[lsearch -exact $lines "BENCH PASS"] < 0 || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
    lappend failed $name
    puts "bist_netlist_sim: run $name FAILED ($seconds s), see $work/$name.log"
    foreach line [concat [lsearch -all -inline -glob $lines "*BENCH*"] \
        [lrange [lsearch -all -inline -glob $lines "ERROR*"] 0 4]] {
      puts "  $line"
    }
    continue
  }
  if {![llength $faults]} {
    puts "bist_netlist_sim: run $name passed ($seconds s): all 32 macros pass, read through the TAP and the ring"
    continue
  }

  # First failure of each slice: the lowest address, then the lower macro
  puts "bist_netlist_sim: run $name passed ($seconds s): [join [lrange $arguments 2 end] { }]"
  set expected [dict create]
  foreach fault [lsort -integer -index 1 [lsort -integer -index 2 $faults]] {
    lassign $fault slice macro address
    dict lappend expected $slice [list $macro $address]
  }
  foreach slice [lsort -integer [dict keys $expected]] {
    set records [dict get $expected $slice]
    lassign [lindex [lsort -integer -index 1 $records] 0] macro address
    puts [format "  slice %d: fail bits for macros %s, first failure macro %d address %d, read through the ring and the TAP" \
      $slice [join [lsort -integer [lmap record $records {lindex $record 0}]] ,] $macro $address]
  }
}

if {[llength $failed]} {
  fail "runs [join $failed {, }] ([elapsed] s)"
}
puts "bist_netlist_sim: PASS [expr {[llength $runs] / 2}] runs ([elapsed] s)"
