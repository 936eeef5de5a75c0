# =============================================================================
# floorplan.tcl
# Slice outline, SRAM placement, taps and pins
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl

read_db build/mgt_slice/results/asap7/mgt_slice/base/1_synth.odb
read_constraints
check_constraints

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline holds the cells, taps and SRAMs of the placed slice (5,876 um2)
# at 53% utilization, in the proportions that keep the top a 5:1 strip.
set die_width   96.444
set die_height  115.02
set core_margin 1.08

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Fabric bitmaps against the west edge, mirrored so that their pins face the
# logic, local bitmaps against the east edge. Bank 1 sits above bank 0, so a
# bank's two macros share one row and its write-data register sits between
# them. The lower edges stay on a multiple of 2.16 um, where the row grid
# meets the M4 track grid of the SRAM pins.
set core  [[ord::get_db_block] getCoreArea]
set west  [um [$core xMin]]
set east  [um [$core xMax]]
set south [um [$core yMin]]
set north [um [$core yMax]]

set sram_master [[find_instance *u_sram_b0_fabric*u_macro] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set bank0_y [expr {ceil($south / 2.16) * 2.16}]
set bank1_y [expr {floor(($north - $sram_height) / 2.16) * 2.16}]
set east_x  [expr {$west + floor(($east - $sram_width - $west) / 0.054) * 0.054}]

place_block *u_sram_b0_fabric*u_macro $west   $bank0_y MY
place_block *u_sram_b1_fabric*u_macro $west   $bank1_y MY
place_block *u_sram_b0_local*u_macro  $east_x $bank0_y R0
place_block *u_sram_b1_local*u_macro  $east_x $bank1_y R0
check_macros 4

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows stop 2 um short of every SRAM, which keeps its pin side clear for the
# hold buffers of its inputs. Each row piece ends in a tap, so the short rows
# beside the SRAMs are covered too.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $vts 0]] \
  -endcap_master  TAPCELL_ASAP7_75t_[vt_tag [lindex $vts 0]] \
  -halo_width_x   2 \
  -halo_width_y   2

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Requests, credits, status, BIST, clock, reset and scan on the north edge,
# copy beats on the south edge, both on M5 between the SRAM columns.
set pin_west [expr {$west + $sram_width + 4}]
set pin_east [expr {$east - $sram_width - 4}]

set north_pins [concat \
  scan_in* scan_out* test_mode scan_enable \
  bist_active bist_start bist_done bist_fail* bist_first_macro* bist_first_address* \
  rst_n clk idle queue_credit* \
  lookup_valid lookup_data* update_valid update_data*]
set south_pins [list copy_credit copy_valid copy_data*]

place_edge_pins north M5 $pin_west $pin_east $north_pins
place_edge_pins south M5 $pin_west $pin_east $south_pins
check_pins_placed

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_hook scan_swap.tcl

puts [format "STAGE mgt_slice floorplan utilization %.1f%%" [utilization]]
write_stage 2_floorplan
