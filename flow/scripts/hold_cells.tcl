# =============================================================================
# hold_cells.tcl
# The HB delay cells, free for hold repair only
# =============================================================================

# The platform bars every *xp* cell, the HB1xp67 to HB4xp67 delay cells
# among them. The top's ECO stages free them for hold repair. While they were
# free, repair_design and the setup repair also took them as fanout, wire
# and slew repeaters: in top-route-16, 24 such HB cells after 5_3_eco and 32
# after 5_4_modes, where two HB3xp67 fanout buffers, each driving 8 loads
# and up to 9.1 fF with 85 to 130 ps of slew, took the update_valid input
# path to -234 ps of setup at SS once routed. free_hold_cells frees them for
# a stage; without_hold_cells runs a setup or slew repair with them barred
# again, and frees them after it.

set ::hold_cells_free 0

proc hold_cell_masters {} {
  return [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}

proc free_hold_cells {} {
  unset_dont_use [hold_cell_masters]
  set ::hold_cells_free 1
}

proc without_hold_cells {body} {
  set free $::hold_cells_free
  if {$free} {
    set_dont_use [hold_cell_masters]
    set ::hold_cells_free 0
  }
  set code [catch {uplevel 1 $body} result options]
  if {$free} {
    unset_dont_use [hold_cell_masters]
    set ::hold_cells_free 1
  }
  return -options $options $result
}
