# =============================================================================
# endpoint_table.tcl
# Setup and hold slack of every timing endpoint, in one sign-off mode at one
# corner
# =============================================================================

# Run by the endpoint ECO (flow/mgt_top/endpoint_eco.tcl) in a session of its
# own for each mode and corner, as sign-off times them: one corner loaded, the
# mode's own constraints, the routed database's extraction. TABLE_DB names the
# database, TABLE_SPEF its extraction, TABLE_MODE the mode (func, bist or
# shift), CORNER the corner (slow, typical or fast) and TABLE_OUT the file
# written. Each line of the file holds an endpoint's name, its setup slack and
# its hold slack in ps; an endpoint that the mode leaves untimed on one side
# gets "-" there. The file ends with a line "END <count>", so that a table cut
# short is never read as whole.

source flow/scripts/setup.tcl

read_db $::env(TABLE_DB)
set_thread_count 1
set_parasitics
# The SDC measures the registers' mean clock arrival, so the extraction is
# read ahead of it and again after it, as in the final stage.
read_spef $::env(TABLE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(TABLE_MODE)
read_spef $::env(TABLE_SPEF)

set block [ord::get_db_block]
set out [open $::env(TABLE_OUT).part w]

proc slack_value {object property} {
  set value [get_property $object $property]
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

# Endpoints: the data, scan and enable inputs of registers, latches and clock
# gates, every input of the slices, and the output ports.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    set setup [slack_value $pin slack_max]
    set hold  [slack_value $pin slack_min]
    if {$setup eq "-" && $hold eq "-"} {
      continue
    }
    puts $out "[get_full_name $pin] $setup $hold"
    incr count
  }
}
foreach port [get_ports -filter "direction==output"] {
  set setup [slack_value $port slack_max]
  set hold  [slack_value $port slack_min]
  if {$setup eq "-" && $hold eq "-"} {
    continue
  }
  puts $out "[get_full_name $port] $setup $hold"
  incr count
}
puts $out "END $count"
close $out
file rename -force $::env(TABLE_OUT).part $::env(TABLE_OUT)
puts "endpoint table: $count endpoints, mode $::env(TABLE_MODE), corner $::env(CORNER)"
