# =============================================================================
# image.tcl
# Layout picture of a placed level
# =============================================================================

# save_image renders without a display when QT_QPA_PLATFORM is offscreen, but
# then keeps the default layer and net visibility.
source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl

read_db $build/4_place.odb

set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[um [$die dx]] / 1600.0}] $build/$level.png

puts "STAGE $level image $build/$level.png"
