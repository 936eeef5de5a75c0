# =============================================================================
# floorplan_util.tcl
# Macro and pin placement by query, with legality checks
# =============================================================================

proc vt_tag {vt} {
  string map {VT ""} $vt
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc find_instance {pattern} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "'$pattern' matches [llength $matches] instances, not one"
  }
  return [lindex $matches 0]
}

# Places the one macro that matches the pattern with its lower left corner at
# x y (um), and fixes it.
proc place_block {pattern x y orientation} {
  set inst [find_instance $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro %-32s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}

# Fails unless exactly count macros are placed inside the core, on the row
# and site grid, without overlapping one another.
proc check_macros {count} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set row_x  [lindex [$row getOrigin] 0]
  set row_y  [lindex [$row getOrigin] 1]
  set boxes  {}

  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - $row_x) % [$site getWidth] != 0 ||
        ([$box yMin] - $row_y) % [$site getHeight] != 0} {
      error "macro $name is off the row and site grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  if {[llength $boxes] != $count} {
    error "found [llength $boxes] macros, expected $count"
  }
}

# Spreads the ports that match the patterns evenly along one edge of the die,
# in the order given, on the tracks of a layer that crosses that edge.
proc place_edge_pins {edge layer start end patterns} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width  [um [$tech_layer getWidth]]
  set length [expr {4 * $width}]

  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend matched [$port getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches '$pattern'"
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  # Track grid of the layer, from the platform's make_tracks.
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {north south}} {
    set origin [um [lindex [$grid getGridX] 0]]
    set pitch  [um [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  } else {
    set origin [um [lindex [$grid getGridY] 0]]
    set pitch  [um [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  }

  set count [llength $names]
  set step  [expr {($end - $start) / max(1, $count - 1)}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on the $edge edge between $start and $end um"
  }

  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]] ; set size [list $width $length] }
      south { set location [list $along [um [$die yMin]]] ; set size [list $width $length] }
      west  { set location [list [um [$die xMin]] $along] ; set size [list $length $width] }
      east  { set location [list [um [$die xMax]] $along] ; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc check_pins_placed {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$port getName] has no place on the die edge"
    }
  }
}
