# =============================================================================
# scan_shift_sim.tcl
# Scan shift simulation of one level's netlist
# =============================================================================

source [file join [file dirname [info script]] sim_common.tcl]

set options [read_options {-level mgt_top -chains "" -work build/checks/scan}]
set level   [dict get $options -level]
set work    [dict get $options -work]
set netlists [dict get $options -netlist]
set chain_path [dict get $options -chains]
set chains  [dict get {mgt_top 36 mgt_slice 4} $level]

require [concat $netlists [list $chain_path]]
file mkdir $work

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
set channel [open $chain_path]
set described [dict create]
set chain ""
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  set key    [lindex $fields 0]
  if {$key eq "chain"} {
    set chain [lindex $fields 1]
    dict set described $chain [dict create flops 0]
  } elseif {$chain ne "" && $key in {scan_in scan_out length lockups out_parity}} {
    dict set described $chain $key [lindex $fields 1]
  } elseif {$chain ne "" && [llength $fields] == 6 && [lindex $fields 2] eq "flop"} {
    dict with described $chain {
      incr flops
    }
  }
}
close $channel

for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $described $chain]} {
    fail "chain $chain of $level is missing from $chain_path"
  }
}
if {[dict size $described] != $chains} {
  fail "$level has $chains scan ports and $chain_path describes [dict size $described] chains"
}

set summary {}
dict for {chain info} $described {
  foreach key {scan_in scan_out length out_parity} {
    if {![dict exists $info $key]} {
      fail "chain $chain has no $key line"
    }
  }
  if {[dict get $info scan_in] ne "scan_in\[$chain\]" || [dict get $info scan_out] ne "scan_out\[$chain\]"} {
    fail "chain $chain runs from [dict get $info scan_in] to [dict get $info scan_out]"
  }
  if {[dict get $info flops] != [dict get $info length]} {
    puts "scan_shift_sim: chain $chain lists [dict get $info flops] flops against a length of [dict get $info length]"
  }
  append summary "$chain [dict get $info length] [dict get $info out_parity]\n"
}

set channel [open $work/chains.txt w]
puts -nonewline $channel $summary
close $channel

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
cell_models udp $work/cells.v $netlists

set top [expr {$level eq "mgt_top"}]
set compile [list iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_sim \
  -P scan_shift_sim.TOP=$top -P scan_shift_sim.CHAINS=$chains \
  $repository/scripts/scan_shift_sim.sv {*}$netlists $work/cells.v \
  $repository/tb/models/fakeram_256x64.sv]
if {[catch {exec {*}$compile > $work/compile.log 2>@1}]} {
  puts [exec tail -n 20 $work/compile.log]
  fail "compilation of the $level netlist failed"
}

set lines [run_logged $work/simulation.log [list vvp -n $work/scan_shift.vvp +chains=$work/chains.txt]]
foreach line $lines {
  if {[string match "SCAN*" $line]} {
    puts $line
  }
}
if {[lsearch -glob $lines "SCAN PASS*"] < 0 || [lsearch -glob $lines "SCAN FAIL*"] >= 0} {
  fail "$level shift simulation, see $work/simulation.log ([elapsed] s)"
}
puts "scan_shift_sim: PASS $level, $chains chains shifted and captured ([elapsed] s)"
