# =============================================================================
# scan_stitch.tcl
# Scan chains in placement order with lockup latches
# =============================================================================

namespace eval scan {
  variable block         [ord::get_db_block]
  variable db            [ord::get_db]
  variable position      [dict create]
  variable domain        [dict create]
  variable entries       [dict create]
  variable serial        0
  variable repository    [file normalize [file join [file dirname [info script]] .. ..]]
  variable sync_patterns {*stage1*}
  if {[info exists ::env(SCAN_SYNC_INSTANCES)]} {
    set sync_patterns $::env(SCAN_SYNC_INSTANCES)
  }
}

# -----------------------------------------------------------------------------
# Placement and clock queries
# -----------------------------------------------------------------------------

proc scan::center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of a placed port, or nothing before pin placement
proc scan::port_point {name} {
  variable block
  set port [$block findBTerm $name]
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    return ""
  }
  scan::center $port
}

# Buffers, inverters and clock gates are followed back, so every flop on one
# tree gets the name of the port or net at its root (a clock mux output, say).
proc scan::clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        return [$port getName]
      }
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

proc scan::is_sync {inst} {
  variable sync_patterns
  foreach pattern $sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------

# Columns about two flop pitches wide, walked up and down in turn.
proc scan::serpentine {flops} {
  variable position
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [dict get $position $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set xs    [lsort -integer $xs]
  set ys    [lsort -integer $ys]
  set area  [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set width [expr {max(1, int(2.0 * sqrt($area / [llength $flops])))}]

  set keyed {}
  foreach flop $flops {
    lassign [dict get $position $flop] x y
    set column [expr {$x / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed {lindex $item 2}
}

proc scan::cut {flops lengths} {
  set pieces {}
  set start 0
  foreach length $lengths {
    lappend pieces [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

proc scan::even_lengths {count parts} {
  set lengths {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend lengths [expr {$count / $parts + ($part < $count % $parts)}]
  }
  return $lengths
}

# A piece runs whichever way gives the shorter wires to its two ends, which
# are points or empty where the pin is not placed yet.
proc scan::orient {flops start end} {
  variable position
  if {[llength $flops] < 2} {
    return $flops
  }
  set first [dict get $position [lindex $flops 0]]
  set last  [dict get $position [lindex $flops end]]
  set keep    [expr {[scan::distance $start $first] + [scan::distance $last $end]}]
  set reverse [expr {[scan::distance $start $last] + [scan::distance $first $end]}]
  if {$reverse < $keep} {
    return [lreverse $flops]
  }
  return $flops
}

proc scan::distance {from to} {
  if {$from eq "" || $to eq ""} {
    return 0
  }
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flops of one clock domain stay together, and no run ends on a synchronizer's
# first stage, since a lockup latch or port there would read a metastable value.
proc scan::group_domains {flops} {
  variable domain
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [dict get $domain $flop] $flop
  }
  set result {}
  dict for {root group} $groups {
    set last [expr {[llength $group] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![scan::is_sync [lindex $group $index]]} {
        break
      }
    }
    if {$index >= 0 && $index < $last} {
      set group [concat [lreplace $group $index $index] [list [lindex $group $index]]]
    }
    lappend result {*}$group
  }
  return $result
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

proc scan::new_net {name} {
  variable block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan_stitch: net $name already exists"
  }
  return $net
}

proc scan::new_cell {base name point} {
  variable block
  variable db
  variable vt
  set master [$db findMaster ${base}_ASAP7_75t_$vt]
  set inst   [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "scan_stitch: instance $name already exists"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan::tied {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set driver [[[[$driver getInst] getFirstInput] getNet] getFirstOutput]
  }
  return 0
}

# The gate, if any, through which logic already joins the net to the port.
proc scan::gate_to {net port} {
  set frontier [list $net]
  set gate ""
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      if {[lsearch -exact [$net getBTerms] $port] >= 0} {
        return [list 1 $gate]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
          set inst [$iterm getInst]
          if {![string match BUF* [[$inst getMaster] getName]]} {
            set gate $inst
          }
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return [list 0 ""]
}

# Removes tie cells, and buffers fed by them, that drive the net.
proc scan::release {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set source ""
    if {[string match BUF* $master]} {
      set source [[$inst getFirstInput] getNet]
    } elseif {![string match TIE* $master]} {
      error "scan_stitch: [$net getName] is driven by $master [$inst getName], tie it low in the RTL"
    }
    odb::dbInst_destroy $inst
    if {$source ne "NULL" && $source ne "" && [$source getITermCount] == 1 && [$source getBTermCount] == 0} {
      scan::release $source
      odb::dbNet_destroy $source
    }
  }
}

proc scan::detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[$net getBTermCount] == 0} {
    set loads 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      scan::release $net
      odb::dbNet_destroy $net
    }
  }
}

# The net after any port buffers of an input port
proc scan::source_net {port} {
  set net [$port getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
}

# The net that a chain must drive to reach an output port tied low in the RTL,
# ahead of the port buffer if there is one. Empty if logic drives the port.
proc scan::end_net {port chain} {
  set net [$port getNet]
  if {![scan::tied $net]} {
    return ""
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    scan::release $net
    return $net
  }
  set input [$driver getFirstInput]
  scan::detach $input
  set end [scan::new_net "scan_out_$chain"]
  $input connect $end
  return $end
}

proc scan::record {chain parity type inst} {
  variable entries
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [scan::clock_root [$inst findITerm CLK]]
  }
  dict lappend entries $chain [list $parity $type [$inst getName] [[$inst getMaster] getName] $clock]
}

# One run of a chain: from a source net through the flops to a target, which
# is the net of an output port or a partition pin. A lockup latch, clocked
# like the flop before it, goes at every change of clock domain and
# optionally at the end.
proc scan::stitch {chain source flops parity end_lockup end_gate target} {
  variable domain
  variable serial
  set net      $source
  set previous ""

  foreach flop $flops {
    if {$previous ne "" && [dict get $domain $flop] ne [dict get $domain $previous]} {
      set net [scan::lockup $chain $previous $net "" $parity]
    }
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    scan::record $chain $parity flop $flop
    set parity [expr {1 - $parity}]

    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [scan::new_net "scan_chain_${chain}_[incr serial]"]
      $output connect $net
    }
    set previous $flop
  }

  set end_net ""
  if {[string match *dbNet $target]} {
    set end_net $target
  }
  if {$end_lockup && $previous ne ""} {
    set net [scan::lockup $chain $previous $net [expr {$end_gate ? "" : $end_net}] $parity]
  }
  if {$end_gate} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [$net getBTerms] 0]
    }
    set point [scan::center $driver]
    set net [scan::gate $chain $net $end_net $parity $point]
  }
  if {$end_net eq ""} {
    $target connect $net
  } elseif {$net ne $end_net} {
    foreach term [concat [$end_net getITerms] [$end_net getBTerms]] {
      $term connect $net
    }
    odb::dbNet_destroy $end_net
  }
  return $parity
}

proc scan::lockup {chain previous net output parity} {
  variable serial
  set name  "scan_lockup_${chain}_[incr serial]"
  set latch [scan::new_cell DLLx1 $name [$previous getLocation]]
  [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  if {$output eq ""} {
    set output [scan::new_net "${name}_q"]
  }
  [$latch findITerm Q] connect $output
  scan::record $chain $parity lockup $latch
  return $output
}

proc scan::gate {chain net output parity point} {
  variable block
  set name "scan_gate_$chain"
  set gate [scan::new_cell AND2x2 $name $point]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [scan::source_net [$block findBTerm test_mode]]
  if {$output eq ""} {
    set output [scan::new_net "${name}_out"]
  }
  [$gate findITerm Y] connect $output
  scan::record $chain $parity gate $gate
  return $output
}

# -----------------------------------------------------------------------------
# Chain description files
# -----------------------------------------------------------------------------

proc scan::read_chains {path} {
  if {![file exists $path]} {
    error "scan_stitch: partition chains $path not found, stitch the partition first or set SCAN_PARTITION_CHAINS"
  }
  set chains [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      set chain [lindex $fields 1]
      dict set chains $chain length 0
      dict set chains $chain entries {}
    } elseif {[llength $fields] == 6 && [regexp {^(\d+|-)$} [lindex $fields 0]]} {
      dict with chains $chain {
        lappend entries [lrange $fields 1 end]
        if {[lindex $fields 2] eq "flop"} {
          incr length
        }
      }
    }
  }
  close $channel
  return $chains
}

proc scan::write_chains {path design ports} {
  variable entries
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# Scan chains of $design, written by flow/scan/scan_stitch.tcl"
  puts $channel "# The first cell listed is next to the scan-in port. Parity 1 marks a cell"
  puts $channel "# that holds the inverse of the bit shifted in at the scan-in port."
  foreach chain [lsort -integer [dict keys $entries]] {
    set list [dict get $entries $chain]
    lassign [dict get $ports $chain] scan_in scan_out
    set flops  0
    set latches 0
    set parity 0
    foreach entry $list {
      switch [lindex $entry 1] {
        flop   { incr flops; set parity [expr {1 - [lindex $entry 0]}] }
        lockup { incr latches }
      }
    }
    puts $channel ""
    puts $channel [format "%-12s %s" chain $chain]
    puts $channel [format "%-12s %s" scan_in $scan_in]
    puts $channel [format "%-12s %s" scan_out $scan_out]
    puts $channel [format "%-12s %d" length $flops]
    puts $channel [format "%-12s %d" lockups $latches]
    puts $channel [format "%-12s %d" out_parity $parity]
    puts $channel ""
    puts $channel [format "%-8s %-6s %-6s %-60s %-22s %s" position parity type cell master clock]
    set index 0
    foreach entry $list {
      lassign $entry bit type cell master clock
      set position -
      if {$type eq "flop"} {
        set position [incr index]
      }
      if {$clock eq ""} {
        set clock -
      }
      puts $channel [format "%-8s %-6s %-6s %-60s %-22s %s" $position $bit $type $cell $master $clock]
    }
    puts $channel "end"
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# The flow sources this file at global level, so the work runs in a procedure
# to leave the flow's own variables alone.
proc scan::run {} {
  variable block
  variable position
  variable domain
  variable entries
  variable vt
  variable repository

  # ---------------------------------------------------------------------------
  # Scan ports, partitions and flops
  # ---------------------------------------------------------------------------

  set design [$block getName]

  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  if {$chain_count == 0} {
    error "scan_stitch: $design has no scan_in ports"
  }

  # Outputs tied low get their drivers here. The RTL may instead gate a
  # partition's scan output onto the port itself.
  set ports [dict create]
  set ends  [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set ports $chain [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set end [scan::end_net [$block findBTerm "scan_out\[$chain\]"] $chain]
    if {$end ne ""} {
      dict set ends $chain $end
    }
  }

  # A partition is any block instance with scan pins of its own.
  set partitions [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
      if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "scan_stitch: partition [$inst getName] has no index in its name"
      }
      dict set partitions $index $inst
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set position $inst [scan::center $inst]
      dict set domain $inst [scan::clock_root [$inst findITerm CLK]]
    }
  }
  if {[llength $flops] == 0} {
    error "scan_stitch: $design has no scan flops, run scan_swap.tcl after the floorplan"
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> vt

  # ---------------------------------------------------------------------------
  # Partition level
  # ---------------------------------------------------------------------------

  if {[dict size $partitions] == 0} {
    set ordered [scan::serpentine $flops]
    set pieces  [scan::cut $ordered [scan::even_lengths [llength $flops] $chain_count]]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set piece  [scan::orient [lindex $pieces $chain] \
        [scan::port_point "scan_in\[$chain\]"] [scan::port_point "scan_out\[$chain\]"]]
      set piece  [scan::group_domains $piece]
      if {![dict exists $ends $chain]} {
        error "scan_stitch: scan_out\[$chain\] must be tied low in the RTL"
      }
      set source [scan::source_net [$block findBTerm "scan_in\[$chain\]"]]
      scan::stitch $chain $source $piece 0 1 0 [dict get $ends $chain]
    }
  }

  # ---------------------------------------------------------------------------
  # Top level
  # ---------------------------------------------------------------------------

  if {[dict size $partitions] > 0} {
    set partition_master [[[lindex [dict values $partitions] 0] getMaster] getName]
    set partition_path   [file join $repository build $partition_master scan_chains.txt]
    if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
      set partition_path $::env(SCAN_PARTITION_CHAINS)
    }
    set partition_chains [scan::read_chains $partition_path]
    set per_partition    [dict size $partition_chains]
    set top_chains       [expr {$chain_count - [dict size $partitions] * $per_partition}]
    if {$top_chains < 1} {
      error "scan_stitch: $chain_count scan ports leave no chain for the top flops"
    }

    # Segment lengths
    set partition_flops 0
    dict for {chain info} $partition_chains {
      incr partition_flops [dict get $info length]
    }
    set total   [expr {[llength $flops] + [dict size $partitions] * $partition_flops}]
    set mean    [expr {double($total) / $chain_count}]
    set segment [dict create]
    set wanted  0
    dict for {chain info} $partition_chains {
      dict set segment $chain [expr {max(0, int(round($mean - [dict get $info length])))}]
      incr wanted [expr {[dict size $partitions] * [dict get $segment $chain]}]
    }
    if {$wanted > [llength $flops]} {
      error "scan_stitch: the top has [llength $flops] scan flops, fewer than the $wanted that balance the partition chains"
    }

    # Top flops nearest each partition, taken from its own clock tree
    set candidates {}
    dict for {index inst} $partitions {
      set box  [$inst getBBox]
      set root [scan::clock_root [$inst findITerm clk]]
      foreach flop $flops {
        if {[dict get $domain $flop] ne $root} {
          continue
        }
        lassign [dict get $position $flop] x y
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        lappend candidates [list [expr {$dx + $dy}] $index $flop]
      }
    }
    set needed [dict create]
    set chosen [dict create]
    dict for {index inst} $partitions {
      dict set needed $index [expr {$wanted / [dict size $partitions]}]
      dict set chosen $index {}
    }
    set taken [dict create]
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance index flop
      if {[dict exists $taken $flop] || [dict get $needed $index] == 0} {
        continue
      }
      dict set taken $flop 1
      dict incr needed $index -1
      dict lappend chosen $index $flop
    }
    dict for {index count} $needed {
      if {$count > 0} {
        error "scan_stitch: partition $index is short of $count top flops on its clock tree"
      }
    }

    # Partition chains: segment, lockup latch, partition, gate
    dict for {index inst} $partitions {
      set pins {}
      dict for {chain info} $partition_chains {
        lappend pins [list $chain [lindex [scan::center [$inst findITerm "scan_in\[$chain\]"]] 0]]
      }
      set lengths {}
      set order   {}
      foreach pin [lsort -integer -index 1 $pins] {
        lappend order [lindex $pin 0]
        lappend lengths [dict get $segment [lindex $pin 0]]
      }
      set pieces [scan::cut [scan::serpentine [dict get $chosen $index]] $lengths]

      foreach local $order piece $pieces {
        set chain     [expr {$index * $per_partition + $local}]
        set pin_in    [$inst findITerm "scan_in\[$local\]"]
        set pin_out   [$inst findITerm "scan_out\[$local\]"]
        set port_out  [$block findBTerm "scan_out\[$chain\]"]
        set piece     [scan::orient $piece [scan::port_point "scan_in\[$chain\]"] [scan::center $pin_in]]
        set piece     [scan::group_domains $piece]
        set source    [scan::source_net [$block findBTerm "scan_in\[$chain\]"]]
        if {[$pin_in getNet] eq $source} {
          $pin_in disconnect
        } else {
          scan::detach $pin_in
        }
        set parity [scan::stitch $chain $source $piece 0 1 0 $pin_in]

        foreach entry [dict get $partition_chains $local entries] {
          lassign $entry bit type cell master clock
          if {$clock eq "-"} {
            set clock ""
          }
          dict lappend entries $chain [list [expr {$bit ^ $parity}] $type "[$inst getName]/$cell" $master $clock]
          if {$type eq "flop"} {
            set last_bit [expr {$bit ^ $parity}]
          }
        }

        if {[dict exists $ends $chain]} {
          scan::detach $pin_out
          set link [scan::new_net "[$inst getName]_scan_out_$local"]
          $pin_out connect $link
          scan::stitch $chain $link {} [expr {1 - $last_bit}] 0 1 [dict get $ends $chain]
          continue
        }
        lassign [scan::gate_to [$pin_out getNet] $port_out] joined gate
        if {!$joined} {
          error "scan_stitch: [$port_out getName] is driven by logic other than [$inst getName]/scan_out\[$local\]"
        }
        if {$gate ne ""} {
          scan::record $chain [expr {1 - $last_bit}] gate $gate
        }
      }
    }

    # Top chains: the remaining flops
    set remaining {}
    foreach flop $flops {
      if {![dict exists $taken $flop]} {
        lappend remaining $flop
      }
    }
    set first  [expr {$chain_count - $top_chains}]
    set pieces [scan::cut [scan::serpentine $remaining] [scan::even_lengths [llength $remaining] $top_chains]]
    for {set local 0} {$local < $top_chains} {incr local} {
      set chain  [expr {$first + $local}]
      if {![dict exists $ends $chain]} {
        error "scan_stitch: scan_out\[$chain\] must be tied low in the RTL"
      }
      set piece  [scan::orient [lindex $pieces $local] \
        [scan::port_point "scan_in\[$chain\]"] [scan::port_point "scan_out\[$chain\]"]]
      set piece  [scan::group_domains $piece]
      set source [scan::source_net [$block findBTerm "scan_in\[$chain\]"]]
      scan::stitch $chain $source $piece 0 0 1 [dict get $ends $chain]
    }
  }

  # ---------------------------------------------------------------------------
  # Chain file and summary
  # ---------------------------------------------------------------------------

  set chain_path [file join $repository build $design scan_chains.txt]
  if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_path $::env(SCAN_CHAIN_FILE)
  }
  scan::write_chains $chain_path $design $ports

  set lengths {}
  set latches 0
  dict for {chain list} $entries {
    set flops_in_chain 0
    foreach entry $list {
      switch [lindex $entry 1] {
        flop   { incr flops_in_chain }
        lockup { incr latches }
      }
    }
    lappend lengths $flops_in_chain
  }
  set lengths [lsort -integer $lengths]
  set mean    [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set ratio   [expr {[lindex $lengths end] / $mean}]
  puts [format "scan_stitch: %d chains, length min %d mean %.1f max %d, max/mean %.3f, %d lockup latches" \
    [llength $lengths] [lindex $lengths 0] $mean [lindex $lengths end] $ratio $latches]
  puts "scan_stitch: chains written to $chain_path"
  if {$ratio > 1.05} {
    puts "scan_stitch: WARNING the longest chain is over 105% of the mean"
  }
}

scan::run
