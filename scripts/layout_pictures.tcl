# =============================================================================
# layout_pictures.tcl
# Routed picture of a level, cells coloured by region
# =============================================================================

# Run under openroad -gui with QT_QPA_PLATFORM=offscreen, and with
# PICTURE_LEVEL, PICTURE_DB, PICTURE_RUN and PICTURE_OUT set ('make
# layout-pictures'). PICTURE_ZOOM_OUT and PICTURE_ZOOM (x0 y0 x1 y1 in um) add
# a second picture of part of the die. The script always ends in exit,
# because an error would leave the GUI open.

set level  $::env(PICTURE_LEVEL)
set run    $::env(PICTURE_RUN)
set output $::env(PICTURE_OUT)

# Regions: highlight group, legend colour, legend text, instance patterns.
# The legend colours are those that the GUI gives the highlight groups.
set regions(mgt_top) {
  0 #00ff00 "lookup and update entry" {u_dispatcher* u_lookup_skid* u_update_skid*}
  1 #ffff00 "copy buffers"            {g_copy_buffer*}
  2 #00ffff "copy arbiter and outputs" {u_copy_arbiter* u_copy0_output* u_copy1_output*}
  3 #ff00ff "register file and BIST control" {u_regfile* u_bist_control*}
  5 #00a000 "ring node"               {u_ring_node*}
  7 #4060ff "TAP and resets"          {u_tap* u_reset_control*}
}
set regions(mgt_slice) {
  0 #00ff00 "bank 0"                  {g_bank<0>*}
  1 #ffff00 "bank 1"                  {g_bank<1>*}
  2 #00ffff "expansion"               {u_expand*}
  3 #ff00ff "copy FIFO and packing"   {u_copy_fifo* u_copy_pack*}
  5 #00a000 "BIST engine"             {u_bist_engine*}
  7 #4060ff "port registers"          {lookup_data_q* update_data_q* lookup_valid_q* update_valid_q* clear_*}
}
set clock_group  4
set clock_colour #ff0000

# Clock cells by the names that the tree builder and the project's tree
# scripts give them, and by master for the clock gates
set clock_names {clkbuf_* clkload* delaybuf_* balance_* far_* align_* gate_align_*
  test_align_* slice_clock_* test_clock_mux_root gate_clock_mux clone_*}

# Bus brackets are compared as < and >, since the names escape them.
proc region_of {name} {
  global regions level
  set name [string map [list \\ "" \[ < \] >] $name]
  foreach {group colour text patterns} $regions($level) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

proc is_clock_cell {inst} {
  global clock_names
  set name [$inst getName]
  foreach pattern $clock_names {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_drawn_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}}]
}

# Legend in a strip below the area, in rows of four. Labels are sized in
# pixels, so the strip is set out in pixels too.
proc picture {area path} {
  global regions level run clock_colour
  lassign $area x0 y0 x1 y1
  set resolution [expr {($x1 - $x0) / 2400.0}]
  if {$resolution < 0.05} {
    set resolution 0.05
  }
  set pixels [expr {($x1 - $x0) / $resolution}]
  set column [expr {$pixels / 4.0 * $resolution}]
  set row [expr {34 * $resolution}]

  set entries {}
  foreach {group colour text patterns} $regions($level) {
    lappend entries $colour $text
  }
  lappend entries $clock_colour "clock cells, nets above the leaves"
  set rows [expr {(([llength $entries] / 2) + 3) / 4}]
  set strip [expr {($rows + 1.6) * $row}]

  gui::clear_labels
  add_label -position [list [expr {$x0 + 0.2 * $column / 4}] [expr {$y0 - 0.6 * $row}]] \
    -anchor "left center" -color white -size 18 "$level, run $run, routed, cells by region"
  set index 0
  foreach {colour text} $entries {
    set x [expr {$x0 + ($index % 4) * $column + 0.2 * $column / 4}]
    set y [expr {$y0 - (1.6 + $index / 4) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 18 "\u25a0 $text"
    incr index
  }

  # A picture left from an earlier run would pass the check below.
  file delete -force $path
  save_image -area [list $x0 [expr {$y0 - $strip}] $x1 $y1] -resolution $resolution $path
  if {![file exists $path]} {
    error "no image written to $path"
  }
  puts "PICTURE $level image $path"
}

if {[catch {
  read_db $::env(PICTURE_DB)
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]

  # ---------------------------------------------------------------------------
  # Regions
  # ---------------------------------------------------------------------------
  # Synthesis names only the registers after their hierarchy. Every other
  # cell takes the region of the nearest named cell across signal nets,
  # leaving out nets of more than 24 pins (resets, scan enable, test mode),
  # which would carry a region across the die.
  set clock_cells {}
  set queue {}
  array set group {}
  foreach inst [$block getInsts] {
    if {![is_drawn_cell $inst]} {
      continue
    }
    if {[is_clock_cell $inst]} {
      lappend clock_cells $inst
      set group([$inst getId]) $clock_group
      continue
    }
    set region [region_of [$inst getName]]
    if {$region ne ""} {
      set group([$inst getId]) $region
      lappend queue $inst
    }
  }

  set seen_nets [dict create]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set region $group([$inst getId])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen_nets [$net getId]]} {
          continue
        }
        dict set seen_nets [$net getId] 1
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set id [$neighbour getId]
          if {[info exists group($id)] || ![is_drawn_cell $neighbour]} {
            continue
          }
          set group($id) $region
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }

  # ---------------------------------------------------------------------------
  # Highlights
  # ---------------------------------------------------------------------------
  set counts [dict create]
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists group($id)]} {
      gui::highlight_inst [$inst getName] $group($id)
      dict incr counts $group($id)
    }
  }

  # Clock nets down to the last buffer. Leaf nets, which drive registers
  # only, are left out, because over the copy buffers they bury the cells.
  set clock_ids [dict create]
  foreach inst $clock_cells {
    dict set clock_ids [$inst getId] 1
  }
  set trunk_nets 0
  set leaf_nets 0
  foreach inst $clock_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set trunk 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        if {[dict exists $clock_ids [$other getId]] || [[$other getMaster] isBlock]} {
          set trunk 1
          break
        }
      }
      if {$trunk} {
        gui::highlight_net [$net getName] $clock_group
        incr trunk_nets
      } else {
        incr leaf_nets
      }
    }
  }
  foreach port {core_clk ring_clk tck clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      gui::highlight_net [[$bterm getNet] getName] $clock_group
    }
  }

  # ---------------------------------------------------------------------------
  # Display
  # ---------------------------------------------------------------------------
  # Signal routing is hidden, because at the scale of a whole die it covers
  # the cells' colours. The clock nets are still drawn through their
  # highlight.
  foreach control {Power Ground Signal Clock Reset "Tie off" Scan Analog} {
    gui::set_display_controls "Nets/$control" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false

  # Macros are drawn as outlines with their names. Their obstructions and
  # pins fill the outline and outshine the cells around them.
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  foreach layer {M8 M9 V7 V8 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true

  # ---------------------------------------------------------------------------
  # Pictures
  # ---------------------------------------------------------------------------
  picture [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] $output
  if {[info exists ::env(PICTURE_ZOOM_OUT)]} {
    picture $::env(PICTURE_ZOOM) $::env(PICTURE_ZOOM_OUT)
  }

  foreach {region colour text patterns} $regions($level) {
    puts [format "PICTURE %s group %d %-32s %6d cells" $level $region $text \
      [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]]
  }
  puts [format "PICTURE %s group %d clock cells %d, trunk nets %d, leaf nets %d (not drawn)" \
    $level $clock_group [llength $clock_cells] $trunk_nets $leaf_nets]
} message]} {
  puts "PICTURE FAIL $level: $message"
  exit 1
}
exit 0
