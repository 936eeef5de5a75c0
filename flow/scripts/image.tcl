# =============================================================================
# image.tcl
# Layout picture of a level
# =============================================================================

# IMAGE_STAGE names the database (4_place by default, final for the routed
# level), and the picture is written as LEVEL.png or LEVEL_STAGE.png.

# save_image renders without a display when QT_QPA_PLATFORM is offscreen, but
# then keeps the default layer and net visibility.
source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl

set image_stage 4_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set image_stage $::env(IMAGE_STAGE)
}
set image $build/$level.png
if {$image_stage ne "4_place"} {
  set image $build/${level}_$image_stage.png
}
read_db $build/$image_stage.odb

set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[um [$die dx]] / 1600.0}] $image

puts "STAGE $level image $image"
