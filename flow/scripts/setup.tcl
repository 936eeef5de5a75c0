# =============================================================================
# setup.tcl
# Libraries, corners, database and constraints of a stage
# =============================================================================

# Sourced first by every stage, from the project root, with LEVEL set to
# mgt_slice or mgt_top.

set level    $::env(LEVEL)
set build    build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set vts      $::env(ASAP7_USE_VT)
set stage_start [clock seconds]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Both corners are loaded, so that repair sees setup at SS and hold at FF.
# A single corner is loaded instead when CORNER names one (timing views).
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
array set process {slow SS typical TT fast FF}

if {$level eq "mgt_slice"} {
  set macro_libs(slow)    $platform/lib/NLDM/fakeram_256x64.lib
  set macro_libs(typical) $platform/lib/NLDM/fakeram_256x64.lib
  set macro_libs(fast)    $platform/lib/NLDM/fakeram_256x64.lib
} else {
  set macro_libs(slow)    build/mgt_slice/mgt_slice_slow.lib
  set macro_libs(typical) build/mgt_slice/mgt_slice_typical.lib
  set macro_libs(fast)    build/mgt_slice/mgt_slice_fast.lib
}

source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vts {
    set pattern asap7sc7p5t_*_${vt}_$process($corner)_nldm_2*.lib*
    foreach lib [lsort [glob $platform/lib/NLDM/$pattern]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_libs($corner)
}

# -----------------------------------------------------------------------------
# Procedures shared by the stages
# -----------------------------------------------------------------------------

# Reads the level's SDC for a timing mode and stops on any object that it
# names and the design lacks.
proc read_constraints {{mode flow}} {
  global level
  set ::env(TIMING_MODE) $mode

  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id "SDC: $message"
  }
  set failed [catch {read_sdc flow/constraints/$level.sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Stops on an unconstrained endpoint, an unclocked register or a loop.
proc check_constraints {} {
  global level
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    error "$level: constraints leave endpoints unconstrained or registers unclocked"
  }
}

# Sets the parasitics estimate. The platform's file leaves M8 and M9 without
# resistance, which stops power analysis on the top's mesh (PSM-0021).
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

proc write_stage {name} {
  global build stage_start level
  write_db $build/$name.odb
  set seconds [expr {[clock seconds] - $stage_start}]
  puts [format "STAGE %s %s %d s" $level $name $seconds]
}

# Cells, taps and macros over the die area, in percent.
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set die  [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy]}]
  return [expr {100.0 * $used / $area}]
}

# Fails on an unconnected supply pin of any instance.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# Sources one of the scan scripts, which another part of the flow supplies.
proc scan_hook {script} {
  set path flow/scan/$script
  if {![file exists $path]} {
    puts "scan hook: $path is missing, the design stays without scan"
    return
  }
  uplevel #0 [list source $path]
}
