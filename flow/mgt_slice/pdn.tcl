# =============================================================================
# pdn.tcl
# Slice power grid, M1 to M6
# =============================================================================

source flow/scripts/setup.tcl

read_db build/mgt_slice/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# M6 straps are the slice's supply pins, which the top joins from M7. The M5
# straps run over the SRAMs too, where they cross the macros' M4 rails.
set block     [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]

define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.100
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps over the SRAMs
# Each SRAM column gets a second M5 pair halfway between the regular ones,
# because the drop along the SRAMs' thin M4 rails alone took most of the
# specification's share for the slice at 5.4 um.
set sram_columns {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set west  [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $core_west}]
    set east  [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] - $core_west}]
    set first [expr {2.8 + 5.4 * ceil(($west - 2.8) / 5.4)}]
    set count [expr {int(($east - 0.4 - $first) / 5.4) + 1}]
    lappend sram_columns [list $first $count]
  }
}
foreach column [lsort -unique $sram_columns] {
  lassign $column first count
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset $first -number_of_straps $count
}

# Row ends beside the SRAMs
# The regular pairs nearest the SRAM halos miss the short rows, which left
# the SRAM clock buffers at the row ends fed from one side. One more pair is
# placed 0.05 um inside each end.
set row_west 0
set row_east 1e9
foreach row [$block getRows] {
  set row_west [expr {max($row_west, [ord::dbu_to_microns [[$row getBBox] xMin]])}]
  set row_east [expr {min($row_east, [ord::dbu_to_microns [[$row getBBox] xMax]])}]
}
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$row_west - $core_west + 0.11}] -number_of_straps 1
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$row_east - $core_west - 0.302}] -number_of_straps 1

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
set sram_masters {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [lsort -unique $sram_masters] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Cells are not placed yet, so only the grid and the SRAMs are judged here.
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
