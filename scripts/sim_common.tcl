# =============================================================================
# sim_common.tcl
# Options, cell models and logs of the simulation checks
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] ..]]
set platform   [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set start      [clock seconds]

# Options are "-name value" pairs. -netlist may repeat and collects a list.
proc read_options {defaults} {
  global argv
  set options [dict merge {-netlist {}} $defaults]
  foreach {name value} $argv {
    if {$name eq "-netlist"} {
      dict lappend options -netlist $value
    } elseif {[dict exists $options $name]} {
      dict set options $name $value
    } else {
      puts "[file rootname [file tail $::argv0]]: unknown option $name"
      exit 2
    }
  }
  return $options
}

proc fail {message} {
  puts "[file rootname [file tail $::argv0]]: FAIL $message"
  exit 1
}

proc elapsed {} {
  expr {[clock seconds] - $::start}
}

proc require {paths} {
  foreach path $paths {
    if {![file exists $path]} {
      fail "$path not found"
    }
  }
}

# RTL file list of a design description
proc design_files {json} {
  exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $json
}

# Models of the kit cells that the sources instantiate, from the typical
# Liberty of every threshold voltage.
proc cell_models {style output sources} {
  global repository platform
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]
  exec python3 $repository/scripts/cell_models.py --style $style --liberty {*}$libraries \
    --netlist {*}$sources --output $output
}

# Runs a command with its output in a log, and returns the log's lines.
proc run_logged {log command} {
  catch {exec {*}$command > $log 2>@1}
  set channel [open $log]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}
