# =============================================================================
# pdn.tcl
# Top power grid, M1 to M9
# =============================================================================

source flow/scripts/setup.tcl

read_db build/mgt_top/2_floorplan.odb
set_parasitics

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# The M8 and M9 mesh takes the bumps, whose 50 um array it divides in two. M7
# runs north to south over the slices as well, where it meets their M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.100
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 4.0

# Vias above M6 get an explicit cut pitch, because pdngen's default arrays
# break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slice grid
# -----------------------------------------------------------------------------
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    lappend slice_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name slices -voltage_domains CORE -macro \
  -cells [lsort -unique $slice_masters] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Cells are not placed yet, so only the grid and the slices are judged here.
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
