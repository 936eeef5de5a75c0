# =============================================================================
# handoff_views.tcl
# Hand-off netlist, abstract, timing model and SDC
# =============================================================================

# One view a session, named by HANDOFF_VIEW (netlist, liberty or sdc), with
# LEVEL set and CORNER or TIMING_MODE as the view needs. The database and its
# parasitics come from HANDOFF_DATABASE, HANDOFF_SPEF_SLOW and
# HANDOFF_SPEF_FAST, and the view goes to HANDOFF_OUTPUT.

set view      $::env(HANDOFF_VIEW)
set database  $::env(HANDOFF_DATABASE)
set output    $::env(HANDOFF_OUTPUT)
array set spef [list slow $::env(HANDOFF_SPEF_SLOW) fast $::env(HANDOFF_SPEF_FAST)]

# The SDC takes SIGNOFF_MODE ahead of TIMING_MODE, so a value left in the
# shell would override the mode asked for.
unset -nocomplain ::env(SIGNOFF_MODE)

# -----------------------------------------------------------------------------
# Netlist with supplies, and abstract of the top
# -----------------------------------------------------------------------------
if {$view eq "netlist"} {
  set level $::env(LEVEL)
  read_db $database

  # Fill, decap and taps are left out, as in the final netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $output
  puts "handoff_views: $level netlist with supplies, [llength $physical] physical masters left out"

  if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    puts "handoff_views: $level abstract $::env(HANDOFF_LEF)"
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Libraries, database and parasitics
# -----------------------------------------------------------------------------
source flow/scripts/setup.tcl
read_db $database

# The typical corner reads the slow extraction, since ASAP7 has one set of
# extraction rules.
array set extraction {slow slow typical slow fast fast}
proc read_parasitics {} {
  global corners extraction spef
  foreach corner $corners {
    read_spef -corner $corner $spef($extraction($corner))
  }
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------
# The SDC measures the registers' mean clock arrival, so the parasitics are
# read ahead of it, and again after it for the loads that it sets.
if {$view eq "liberty"} {
  set corner [lindex $corners 0]
  read_parasitics
  set ::clock_tree_built 1
  read_constraints model
  read_parasitics

  write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $output
  foreach clock [all_clocks] {
    puts [format "handoff_views: %s %s %s mean clock arrival %.1f ps" $level $corner \
      [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  puts "handoff_views: $level liberty $corner [expr {[clock seconds] - $stage_start}] s"
  exit 0
}

# -----------------------------------------------------------------------------
# Flat SDC of one sign-off mode
# -----------------------------------------------------------------------------
if {$view eq "sdc"} {
  set mode $::env(TIMING_MODE)
  read_parasitics
  set ::clock_tree_built 1
  read_constraints $mode
  read_parasitics

  write_sdc -no_timestamp $output
  puts "handoff_views: $level sdc $mode, [llength [all_clocks]] clocks,\
    [expr {[clock seconds] - $stage_start}] s"
  exit 0
}

error "handoff_views: unknown view '$view'"
