# =============================================================================
# mgt_slice.sdc
# Slice constraints for every timing mode
# =============================================================================

# Units are ps and fF, as in the ASAP7 libraries. Read from the project root.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# func, bist and shift are the sign-off modes. Placement repairs in flow, which
# is func with test_mode and scan_enable left free, because an ICG whose test
# enable is held at 1 passes no edge in OpenSTA and would hide its registers
# from repair. model writes the timing views of the hardened slice, without
# case analysis or driving cells.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {$mode ni {func bist shift flow model}} {
  error "mgt_slice.sdc: unknown timing mode '$mode'"
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
  create_clock -name tck -period 20000 [get_ports clk]
  set clock tck
} else {
  create_clock -name core_clk -period 1000 [get_ports clk]
  set clock core_clk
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

# The SRAM has a typical view only, which the slow and fast corners both use,
# so its cell derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------
if {$mode in {func bist}} {
  # Test pins are low in functional use and during BIST.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_enable]
} elseif {$mode eq "shift"} {
  # Scan shift. test_mode is left free, because at 1 on the ICG test enables
  # it would stop their clocks in OpenSTA and leave the gated registers
  # untimed.
  set_case_analysis 1 [get_ports scan_enable]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]

if {$mode ne "model"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source flow/mgt_slice/port_budget.tcl
source /opt/signoff/sdc.tcl

set inputs  [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
set outside [at_mean_arrival $clock]

set_input_delay  {*}$outside -max $slice_input_delay  $inputs
set_input_delay  {*}$outside -min 0                   $inputs
set_output_delay {*}$outside -max $slice_output_delay $outputs
set_output_delay {*}$outside -min 0                   $outputs

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
if {$mode ne "shift"} {
  # Scan data, the scan enable and the test mode change only while the top
  # runs the slice on tck, so on core_clk they keep the 12 ns that shift
  # leaves them. Their hold checks stay.
  set_max_delay 12000 -from [get_ports {test_mode scan_enable scan_in[*]}]
}
