# =============================================================================
# mgt_top.sdc
# Top-level constraints for every timing mode
# =============================================================================

# Units are ps and fF, as in the ASAP7 libraries. Read from the project root.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# func, bist and shift are the sign-off modes. Placement repairs in flow, which
# is func with test_mode and scan_enable left free, because an ICG whose test
# enable is held at 1 passes no edge in OpenSTA and would hide its registers
# from repair. model writes the timing views of the hardened top: func
# without driving cells.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {$mode ni {func bist shift flow model}} {
  error "mgt_top.sdc: unknown timing mode '$mode'"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
  # Only tck exists in shift. Every register behind a clock mux is then
  # clocked by tck whatever the select does, which stands in for holding the
  # mux selects at 1: the selects share test_mode with the ICG test enables,
  # and a 1 held there would stop the gated clocks in OpenSTA.
  create_clock -name tck -period 20000 [get_ports tck]
} else {
  create_clock -name core_clk -period 1000  [get_ports core_clk]
  create_clock -name ring_clk -period 4000  [get_ports ring_clk]
  create_clock -name tck      -period 20000 [get_ports tck]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------
if {$mode in {func bist model}} {
  # Test pins are low in functional use and during BIST.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_enable]
} elseif {$mode eq "shift"} {
  # Scan shift. test_mode is left free for the reason given with the clocks.
  set_case_analysis 1 [get_ports scan_enable]

  # The functional clock ports are held low, so the clock muxes pass tck
  # alone and those ports need no input delay.
  set_case_analysis 0 [get_ports {core_clk ring_clk}]
}

# -----------------------------------------------------------------------------
# Clock muxes
# -----------------------------------------------------------------------------
# The mux gates are found from the internal clock nets, back through
# combinational cells to the ports. Returns 1 when tck is in the fan-in.
# depth counts gates; buffers do not count, since the clock tree puts a
# chain of them between tck's gate and the ring mux, which aligns the ring
# node with the core in shift.
proc trace_clock_mux {net depth} {
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    return [expr {[get_name $ports] eq "tck"}]
  }
  if {$depth == 0} {
    return 0
  }
  set reaches_tck 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    lappend ::clock_mux_cells $cell
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set next [expr {[llength $inputs] > 1 ? $depth - 1 : $depth}]
    foreach input $inputs {
      if {[trace_clock_mux [get_nets -of_objects $input] $next]} {
        set reaches_tck 1
        if {[llength $inputs] > 1} {
          lappend ::clock_mux_tck_pins $input
        }
      }
    }
  }
  return $reaches_tck
}

set ::clock_mux_cells    {}
set ::clock_mux_tck_pins {}
trace_clock_mux [get_nets core_clock] 8
trace_clock_mux [get_nets ring_clock] 8

# In the layout the copy buffers' clock gates hang on a copy of the core
# clock mux, behind a tree of buffers.
set gate_clock_nets {}
foreach net [get_nets -of_objects [get_pins *u_icg/CLK]] {
  dict set gate_clock_nets [get_full_name $net] 1
}
foreach net [dict keys $gate_clock_nets] {
  trace_clock_mux [get_nets $net] 40
}

if {$mode in {func bist model}} {
  # test_mode at 0 holds the muxes on the functional clocks, but the check
  # for registers with several clocks ignores case values, so the tck inputs
  # of the mux gates are disabled as well.
  set_disable_timing [lsort -unique $::clock_mux_tck_pins]
} else {
  # The muxes switch only between test and functional use, while their
  # clocks are stopped, so the clock-gating checks that the timer infers on
  # their free select are disabled.
  set_disable_inferred_clock_gating [lsort -unique $::clock_mux_cells]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
if {$mode ne "model"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# The slices' timing views give their inputs no slew limit and time them
# with scalar setup and hold values, so a top net that reached a slice slowly
# was neither repaired nor seen at the top: flat timing of top-route-4 found
# 1.63 ns of slew at u_slice7's first buffer on lookup_data[31], and 193 ps
# less slack than the views gave. OpenSTA takes no limit on a pin, so the
# cells' own 320 ps is set on the whole design, which gives the slices'
# inputs the limit of the cells behind them.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

proc port_budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $delay $inputs
    set_input_delay  {*}$outside -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0      $outputs
  }
}

# In shift the functional ports keep their share of the period, on tck.
set tck_outside [at_mean_arrival tck]
if {$mode eq "shift"} {
  set core_outside $tck_outside
  set core_scale   20.0
  set ring_outside $tck_outside
  set ring_scale   5.0
} else {
  set core_outside [at_mean_arrival core_clk]
  set core_scale   1.0
  set ring_outside [at_mean_arrival ring_clk]
  set ring_scale   1.0
}

# Lookup port
port_budget $core_outside [expr {400 * $core_scale}] \
  [get_ports {lookup_valid lookup_data[*]}] [get_ports lookup_ready]

# Update port
port_budget $core_outside [expr {550 * $core_scale}] \
  [get_ports {update_valid update_data[*]}] [get_ports update_ready]

# Copy buses
port_budget $core_outside [expr {450 * $core_scale}] \
  [get_ports {copy0_ready copy1_ready}] \
  [get_ports {copy0_valid copy0_data[*] copy1_valid copy1_data[*]}]

# Register ring
port_budget $ring_outside [expr {1600 * $ring_scale}] \
  [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# TAP
port_budget $tck_outside 8000 [get_ports {tms tdi}] [get_ports tdo]

# Resets, bounded as asynchronous inputs below. Their delays are not taken
# at the registers' mean arrival, since the bound ignores clock latency and
# would otherwise count the tree's insertion delay as wire.
if {$mode eq "shift"} {
  port_budget {-clock tck} 0 [get_ports {core_rst_n ring_rst_n}] {}
} else {
  port_budget {-clock core_clk} 0 [get_ports core_rst_n] {}
  port_budget {-clock ring_clk} 0 [get_ports ring_rst_n] {}
}
port_budget {-clock tck} 0 [get_ports trst_n] {}

# Test
set test_inputs [get_ports {test_mode scan_enable scan_in[*]}]
port_budget $tck_outside 8000 $test_inputs [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset is asserted without a clock and released through the reset
# synchronizer of its domain, so it gets a wire bound of one core_clk period
# and no hold check. Its release is timed from the synchronizer onwards.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
if {$mode ne "shift"} {
  # The ring node and the TAP reach the core register file only through a
  # mgt_sync on each request and acknowledge, and through data that the
  # four-phase handshake holds until two cycles of the receiving clock after
  # the request. Paths into the core get those two core_clk cycles, paths
  # out of it one ring_clk period, and none gets a hold check.
  foreach {launch capture bound} {
    ring_clk core_clk 2000
    tck      core_clk 2000
    core_clk ring_clk 4000
    core_clk tck      4000
  } {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }

  # Scan data and the test pins are launched on tck. Outside shift their only
  # captures by a functional clock are scan-mux and clock-gate test pins, which
  # are then unused, so they keep the 12 ns that shift leaves them.
  set_max_delay 12000 -ignore_clock_latency -from $test_inputs -to [get_clocks {core_clk ring_clk}]
  set_false_path -hold -from $test_inputs -to [get_clocks {core_clk ring_clk}]
}

if {$mode eq "flow"} {
  # With the clock-mux selects free, the last register of a chain is also
  # clocked by a functional clock, but scan_out is read only in shift, on tck.
  set_false_path -from [get_clocks {core_clk ring_clk}] -to [get_ports {scan_out[*]}]

  # With the selects free, a core register is also clocked by tck through
  # its mux, while the ring node keeps ring_clk. The two never clock the
  # block together: ring_clk is stopped in shift, and tck reaches no core or
  # ring register in func. The handshakes between them are bounded above.
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tck]
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]

  # On tck the handshakes between the core, the ring node and the TAP keep
  # their hold checks, since shift times them as paths of one clock.
}
