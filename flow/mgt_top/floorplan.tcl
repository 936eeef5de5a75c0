# =============================================================================
# floorplan.tcl
# Top outline, slice row, blockages, taps and pins
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl

read_db build/mgt_top/results/asap7/mgt_top/base/1_synth.odb
read_constraints
check_constraints

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# West region for the ring node, TAP and test control, then the eight slices
# in one row with 6 um channels. The north band carries the dispatch
# broadcasts, the south band the copy buffers, arbiter and register file.
set slice_master [[find_instance u_slice0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set core_margin 1.08
set west_region 40.0
set channel     6.0
set north_band  20.0
set south_band  36.0
set east_margin 2.16

# Slice origins sit on a multiple of 0.432 um in x, where the site grid meets
# the M5 tracks of the slice pins, and of 2.16 um in y.
set slice_pitch [expr {ceil(($slice_width + $channel) / 0.432) * 0.432}]
set slice_x0    [expr {ceil($west_region / 0.432) * 0.432}]
set slice_y     [expr {ceil($south_band / 2.16) * 2.16}]

set die_width  [expr {$slice_x0 + 7 * $slice_pitch + $slice_width + $east_margin}]
set die_height [expr {$slice_y + $slice_height + $north_band}]
set die_width  [expr {2 * $core_margin + ceil(($die_width - 2 * $core_margin) / 0.054) * 0.054}]
set die_height [expr {2 * $core_margin + ceil(($die_height - 2 * $core_margin) / 0.27) * 0.27}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
for {set index 0} {$index < 8} {incr index} {
  place_block u_slice$index [expr {$slice_x0 + $index * $slice_pitch}] $slice_y R0
}
check_macros 8

# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------
# Channels take repeaters only, so they get soft blockages, which keep global
# placement out and let repair buffer there. Slices get hard ones.
set slice_top [expr {$slice_y + $slice_height}]
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$slice_x0 + $index * $slice_pitch}]
  create_blockage -region [list $x $slice_y [expr {$x + $slice_width}] $slice_top]
  if {$index < 7} {
    create_blockage -soft -region [list [expr {$x + $slice_width}] $slice_y \
                                        [expr {$x + $slice_pitch}] $slice_top]
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $vts 0]] \
  -endcap_master  TAPCELL_ASAP7_75t_[vt_tag [lindex $vts 0]] \
  -halo_width_x   1.08 \
  -halo_width_y   1.08

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Lookup, update, core clock and reset in the middle third of the north edge,
# copy buses in the middle third of the south edge, ring, TAP and test on the
# west edge.
set third_west [expr {$die_width / 3.0}]
set third_east [expr {2.0 * $die_width / 3.0}]

place_edge_pins north M5 $third_west $third_east \
  [list lookup_valid lookup_ready lookup_data* core_rst_n core_clk \
        update_valid update_ready update_data*]
place_edge_pins south M5 $third_west $third_east \
  [list copy0_valid copy0_ready copy0_data* copy1_valid copy1_ready copy1_data*]
place_edge_pins west M4 [expr {$core_margin + 2}] [expr {$die_height - $core_margin - 2}] \
  [list ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* \
        tck trst_n tms tdi tdo test_mode scan_enable scan_in* scan_out*]
check_pins_placed

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_hook scan_swap.tcl

puts [format "STAGE mgt_top floorplan %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [utilization]]
write_stage 2_floorplan
