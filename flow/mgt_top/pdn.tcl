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
# The M8 and M9 mesh takes the bumps, whose 50 um array it divides in four.
# No signal is routed above M7, so the mesh takes the widest straps that the
# layers allow (2 um): a 20 um pad
# covers two straps of its own net. M7 runs north to south over the slices as
# well, where it meets their M6 pins.
#
# The M7 pitch is a ninth of the slices' pitch (102.816 um), and its offset
# puts one VDD and one VSS strap in the middle of each channel between two
# slices, where the channel's M6 stubs meet them. With a pitch of 10.8 um the
# straps fell where they would, and a channel whose VSS strap fell on the
# slice's halo had its VSS fed only along M5 from the bands: 61 mV of drop
# half way up the channel (whole sign-off run of top-route-4).
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.100
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 11.424 -offset 1.158
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.6   -pitch 12.5   -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.6   -pitch 12.5   -offset 2.0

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

# The halo ends half a row short of the slices' placement halo (1.08 um), so
# that the rail on the edge of the first row beside a slice lies outside it
# and gets its vias. With the halo on that rail, the stripes stopped a row
# further out, and the first row of each band was fed only along its rail:
# 66 mV of drop on VSS in the north band (whole sign-off run of top-route-4).
define_pdn_grid -name slices -voltage_domains CORE -macro \
  -cells [lsort -unique $slice_masters] -halo {1.08 0.945 1.08 0.945}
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
