# =============================================================================
# reset_x_sim.tcl
# Four-state reset simulation of RTL and netlist
# =============================================================================

source [file join [file dirname [info script]] sim_common.tcl]

set options  [read_options {-level mgt_top -design design.json -work build/checks/reset}]
set level    [dict get $options -level]
set design   [dict get $options -design]
set work     [dict get $options -work]
set netlists [dict get $options -netlist]
set top      [expr {$level eq "mgt_top"}]

require [concat [list $design] $netlists]
file mkdir $work

# -----------------------------------------------------------------------------
# RTL elaboration
# -----------------------------------------------------------------------------
# Icarus cannot assign a whole unpacked array, which the RTL does, so Yosys
# elaborates the RTL into processes and multiplexers first. A multiplexer
# with an unknown select is at least as pessimistic as the RTL's if.
set sources [design_files $design]
require $sources
cell_models assign $work/kit_cells.v $sources

set elaborate [join [list \
  "read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib" \
  "read_verilog -lib $work/kit_cells.v" \
  "read_slang --top $level $sources" \
  "hierarchy -top $level" \
  "proc" \
  "opt_clean" \
  "write_verilog -noattr $work/${level}_rtl.v"] "; "]
if {[catch {exec yosys -q -l $work/elaborate.log -p $elaborate >& /dev/null}]} {
  puts [exec tail -n 20 $work/elaborate.log]
  fail "Yosys could not elaborate the $level RTL"
}

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------
set views [list rtl [list $work/${level}_rtl.v]]
if {[llength $netlists]} {
  lappend views netlist $netlists
}

set failed {}
foreach {view files} $views {
  cell_models udp $work/${view}_cells.v $files
  set compile [list iverilog -g2012 -o $work/$view.vvp -s reset_x_sim -P reset_x_sim.TOP=$top \
    $repository/scripts/reset_x_sim.sv {*}$files $work/${view}_cells.v \
    $repository/tb/models/fakeram_256x64.sv]
  if {[catch {exec {*}$compile > $work/${view}_compile.log 2>@1}]} {
    puts [exec tail -n 20 $work/${view}_compile.log]
    fail "compilation of the $level $view failed"
  }

  set lines [run_logged $work/${view}_simulation.log [list vvp -n $work/$view.vvp]]
  foreach line $lines {
    if {[string match "RESET*" $line]} {
      puts "$view: $line"
    }
  }
  if {[lsearch -glob $lines "RESET PASS*"] < 0 || [lsearch -glob $lines "RESET FAIL*"] >= 0} {
    lappend failed $view
  }
}

if {[llength $failed]} {
  fail "unknown outputs after reset in the $level [join $failed " and "], see $work ([elapsed] s)"
}
puts "reset_x_sim: PASS $level [dict keys $views] ([elapsed] s)"
