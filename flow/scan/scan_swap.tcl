# =============================================================================
# scan_swap.tcl
# Replace rising-edge flops by scan flops
# =============================================================================

namespace eval scan {}

# The flow sources this file at global level, so the work runs in a procedure
# to leave the flow's own variables alone.
proc scan::swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # ---------------------------------------------------------------------------
  # Excluded flops
  # ---------------------------------------------------------------------------

  # The TAP stays out of every chain, so that a shift never disturbs the TAP
  # controller that sets up the test.
  set excluded_patterns {*u_tap[./]*}
  if {[info exists ::env(SCAN_EXCLUDE_INSTANCES)]} {
    set excluded_patterns $::env(SCAN_EXCLUDE_INSTANCES)
  }

  set falling [dict create]
  foreach register [all_registers -edge_triggered -fall_clock [all_clocks]] {
    dict set falling [[sta::sta_to_db_inst $register] getName] 1
  }

  # ---------------------------------------------------------------------------
  # Swap
  # ---------------------------------------------------------------------------

  set enable_port [$block findBTerm scan_enable]
  if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_enable port"
  }
  set enable_net [$enable_port getNet]

  set swapped     0
  set excluded    0
  set unscannable [dict create]

  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]

    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      if {[regexp {^DFF} $master]} {
        dict incr unscannable $master
      }
      continue
    }

    set skip [dict exists $falling $name]
    foreach pattern $excluded_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr excluded
      continue
    }

    # SDFH stores !QN like DFFHQN, so D to QN keeps its inversion.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_inst   [odb::dbInst_create $block $scan_master "${name}_scan" 0 [$inst getModule]]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net

    if {[$inst isPlaced]} {
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setPlacementStatus PLACED
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $scan_inst
    }
    $scan_inst setDoNotTouch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  # ---------------------------------------------------------------------------
  # Report
  # ---------------------------------------------------------------------------

  puts "scan_swap: $swapped flops replaced by SDFH, $excluded left out (TAP and falling edge)"
  dict for {master count} $unscannable {
    puts "scan_swap: $count $master not scanned"
  }

  # DFFHQx4 has no scan twin, and a flop left out here is lost to test.
  foreach master [dict keys $unscannable] {
    if {[string match DFFHQx4_* $master]} {
      error "scan_swap: $master has no scan equivalent, add DFFHQx4* to DONT_USE_CELLS"
    }
  }
}

scan::swap
