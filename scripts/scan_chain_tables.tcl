# =============================================================================
# scan_chain_tables.tcl
# Chain tables and chain order of the test document
# =============================================================================

set options [dict create -slice build/mgt_slice/scan_chains.txt -top build/mgt_top/scan_chains.txt \
  -document doc/test.rst -order doc/scan_chain_order.rst -slice_run "" -top_run ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "scan_chain_tables: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
foreach name {-slice -top -document} {
  if {![file exists [dict get $options $name]]} {
    puts "scan_chain_tables: FAIL [dict get $options $name] not found"
    exit 1
  }
}
foreach name {-slice_run -top_run} {
  if {[dict get $options $name] eq ""} {
    puts "scan_chain_tables: FAIL $name must name the run that wrote the chain file"
    exit 1
  }
}
set slice_run [dict get $options -slice_run]
set top_run   [dict get $options -top_run]

set begin_marker ".. Begin of the tables written by scripts/scan_chain_tables.tcl (make doc-test)."
set end_marker   ".. End of the written tables."
set limit        1.05

proc fail {message} {
  puts "scan_chain_tables: FAIL $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
# Each chain becomes a dict of its header fields and its cells in shift order,
# each cell a list {position parity type name clock}.
proc read_chains {path} {
  set chains  [dict create]
  set chain   ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    set key    [lindex $fields 0]
    if {$key eq "chain"} {
      set chain [lindex $fields 1]
      dict set chains $chain [dict create cells {}]
    } elseif {$chain ne "" && $key in {scan_in scan_out length lockups out_parity}} {
      dict set chains $chain $key [lindex $fields 1]
    } elseif {$chain ne "" && [llength $fields] == 6 && [lindex $fields 2] in {flop lockup gate}} {
      lassign $fields position parity type name master clock
      dict with chains $chain {
        lappend cells [list $position $parity $type $name $clock]
      }
    }
  }
  close $channel
  if {[dict size $chains] == 0} {
    fail "$path describes no chain"
  }
  return $chains
}

# A flop at position i holds the shifted bit inverted when i is even, and
# the chain's output parity is its length modulo 2.
proc check_chains {path chains} {
  dict for {chain info} $chains {
    foreach key {scan_in scan_out length lockups out_parity} {
      if {![dict exists $info $key]} {
        fail "$path: chain $chain has no $key line"
      }
    }
    set flops   0
    set lockups 0
    foreach cell [dict get $info cells] {
      lassign $cell position parity type name
      if {$type eq "flop"} {
        incr flops
        if {$position != $flops || $parity != ($flops + 1) % 2} {
          fail "$path: chain $chain lists $name at position $position parity $parity as flop $flops"
        }
      } elseif {$type eq "lockup"} {
        incr lockups
      }
    }
    if {$flops != [dict get $info length]} {
      fail "$path: chain $chain lists $flops flops against a length of [dict get $info length]"
    }
    if {$lockups != [dict get $info lockups]} {
      fail "$path: chain $chain lists $lockups lockup latches against [dict get $info lockups] in its header"
    }
    if {[dict get $info out_parity] != $flops % 2} {
      fail "$path: chain $chain has output parity [dict get $info out_parity] with $flops flops"
    }
  }
}

# Derived fields: the flops of each clock in chain order, the flop that each
# lockup latch follows, the edge after which scan_out changes, and the slice
# instance and slice flop where a top chain enters a slice.
proc describe {chains} {
  dict for {chain info} $chains {
    set clocks    {}
    set after     {}
    set partition ""
    set entry     ""
    set flops     0
    set last      ""
    foreach cell [dict get $info cells] {
      lassign $cell position parity type name clock
      if {$type eq "flop"} {
        incr flops
        if {[llength $clocks] && [lindex $clocks end 0] eq $clock} {
          lset clocks end 1 [expr {[lindex $clocks end 1] + 1}]
        } else {
          lappend clocks [list $clock 1]
        }
        if {$partition eq "" && [regexp {^([^/]+)/(.*)$} $name -> instance inner]} {
          set partition $instance
          set entry     $inner
        }
      } elseif {$type eq "lockup"} {
        lappend after $flops
      }
      if {$type ne "gate"} {
        set last $type
      }
    }
    dict set chains $chain clocks    $clocks
    dict set chains $chain after     $after
    dict set chains $chain partition $partition
    dict set chains $chain entry     $entry
    dict set chains $chain first     [lindex [dict get $info cells] 0 3]
    dict set chains $chain edge      [expr {$last eq "lockup" ? "falling" : "rising"}]
  }
  return $chains
}

set slice_chains [describe [read_chains [dict get $options -slice]]]
set top_chains   [describe [read_chains [dict get $options -top]]]
check_chains [dict get $options -slice] $slice_chains
check_chains [dict get $options -top] $top_chains

# A top chain continues through the slice chain whose first flop it enters at.
set slice_entry [dict create]
dict for {chain info} $slice_chains {
  dict set slice_entry [dict get $info first] $chain
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
# A simple reStructuredText table from a header row and data rows
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines $rule
  join $lines \n
}

proc balance {chains} {
  set lengths {}
  dict for {chain info} $chains {
    lappend lengths [dict get $info length]
  }
  set total [tcl::mathop::+ {*}$lengths]
  set mean  [expr {double($total) / [llength $lengths]}]
  set most  [lindex [lsort -integer $lengths] end]
  list $total $mean $most [expr {100.0 * $most / $mean}]
}

proc wrap {text {width 78}} {
  set lines {}
  set line  ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  join $lines \n
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Clock trees as the document names them
set clock_names {core_clock core ring_clock ring clk slice}

proc clock_list {info} {
  join [lmap segment [dict get $info clocks] {
    lassign $segment clock count
    format "%s %d" [dict get $::clock_names $clock] $count
  }] ", "
}

proc lockup_list {info} {
  if {[llength [dict get $info after]] == 0} {
    return none
  }
  join [dict get $info after] ", "
}

set slice_rows {}
dict for {chain info} $slice_chains {
  lappend slice_rows [list $chain "``[dict get $info scan_in]``" "``[dict get $info scan_out]``" \
    [dict get $info length] [lockup_list $info] [dict get $info edge] [dict get $info out_parity]]
}

set top_rows {}
dict for {chain info} $top_chains {
  set through none
  if {[dict get $info partition] ne ""} {
    set entry [dict get $info entry]
    if {![dict exists $slice_entry $entry]} {
      fail "chain $chain enters [dict get $info partition] at $entry, which starts no slice chain"
    }
    set local   [dict get $slice_entry $entry]
    set through "``[dict get $info partition]`` chain $local"
    set inside  0
    foreach cell [dict get $info cells] {
      if {[lindex $cell 2] eq "flop" && [string match "[dict get $info partition]/*" [lindex $cell 3]]} {
        incr inside
      }
    }
    if {$inside != [dict get $slice_chains $local length]} {
      fail "chain $chain holds $inside slice flops, slice chain $local has [dict get $slice_chains $local length]"
    }
  }
  lappend top_rows [list $chain "``[dict get $info scan_in]``" "``[dict get $info scan_out]``" \
    [dict get $info length] [clock_list $info] $through [lockup_list $info] [dict get $info edge] \
    [dict get $info out_parity]]
}

lassign [balance $slice_chains] slice_total slice_mean slice_most slice_ratio
lassign [balance $top_chains] top_total top_mean top_most top_ratio

set slice_balance [format "The slice holds %s scan flops. Its longest chain has %d flops, %.1f%% of\
the mean of %.1f." [thousands $slice_total] $slice_most $slice_ratio $slice_mean]
set top_balance [format "The block holds %s scan flops. Its longest chain has %d flops, %.1f%% of the\
mean of %.1f, against the specification's limit of %.0f%%." \
  [thousands $top_total] $top_most $top_ratio $top_mean [expr {100 * $limit}]]

set text [list $begin_marker "" \
  [wrap "The chains of the slice of run $slice_run, seen at its own scan ports, are listed in the\
table below. Its flops are all on the slice's clock pin (``clk``)."] "" \
  [table {Chain Input Output Flops {Lockup after flop} {Output edge} Parity} $slice_rows] "" \
  [wrap $slice_balance] "" \
  [wrap "The 36 chains of the block of run $top_run are listed in the table below. The clocks give\
the flops of each clock tree in shift order (core for ``core_clk``, ring for ``ring_clk``, slice for\
the slice's own tree). The flops and lockup latches of a chain include those of the slice chain that\
it passes through."] "" \
  [table {Chain Input Output Flops Clocks {Slice chain} {Lockup after flop} {Output edge} Parity} $top_rows] "" \
  [wrap $top_balance] "" $end_marker]

# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------
set path    [dict get $options -document]
set channel [open $path]
set lines   [split [read $channel] \n]
close $channel
set first [lsearch -exact $lines $begin_marker]
set last  [lsearch -exact $lines $end_marker]
if {$first < 0 || $last < $first} {
  fail "$path has no generated region"
}

set lines   [concat [lrange $lines 0 [expr {$first - 1}]] [split [join $text \n] \n] [lrange $lines [expr {$last + 1}] end]]
set channel [open $path w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "scan_chain_tables: [dict size $slice_chains] slice chains and [dict size $top_chains] block chains written to $path"
if {$top_ratio > 100.0 * $limit || $slice_ratio > 100.0 * $limit} {
  puts "scan_chain_tables: WARNING the longest chain is over the specification's limit"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Cell names keep the netlist's escapes, so the cells go in literal blocks.
proc order_section {title chains level_name} {
  set lines [list $title [string repeat = [string length $title]] ""]
  dict for {chain info} $chains {
    set heading "Chain $chain"
    lappend lines $heading [string repeat - [string length $heading]] ""
    set sentence "Chain $chain of the $level_name runs from ``[dict get $info scan_in]`` to\
``[dict get $info scan_out]`` through [dict get $info length] flops ([clock_list $info])."
    set after [dict get $info after]
    if {[llength $after] == 1} {
      append sentence " Its lockup latch follows flop $after."
    } elseif {[llength $after] > 1} {
      append sentence " Its lockup latches follow flops [join [lrange $after 0 end-1] {, }] and [lindex $after end]."
    }
    append sentence " Its output changes after the [dict get $info edge] edge of ``tck``,\
with parity [dict get $info out_parity]."
    lappend lines [wrap $sentence] "" "::" ""
    set width [tcl::mathfunc::max 8 {*}[lmap cell [dict get $info cells] {string length [lindex $cell 0]}]]
    lappend lines [format "  %-*s %-6s %s" $width Position Parity Cell]
    foreach cell [dict get $info cells] {
      lassign $cell position parity type name
      if {$type ne "flop"} {
        set position $type
      }
      lappend lines [format "  %-*s %-6s %s" $width $position $parity $name]
    }
    lappend lines ""
  }
  return $lines
}

set title "Boulia-MGT Scan Chain Order"
set rule  [string repeat = [expr {[string length $title] + 4}]]
set order [list \
  ".. Generated by scripts/scan_chain_tables.tcl (make doc-test) from the chain files of" \
  "   runs $slice_run (mgt_slice) and $top_run (mgt_top). Do not edit by hand." "" \
  $rule $title $rule "" ".. sectnum::" "" \
  [wrap "The cells of every scan chain of Boulia-MGT are listed below in shift order, the first\
next to the scan-in port. A flop's position counts the flops from the scan-in port. Its parity is\
1 when it holds the inverse of the bit shifted in, because every scan flop (SDFHx1) passes its\
inverted output on. Lockup latches (DLLx1) and the output gates of the chains are listed where\
they sit and take no shift cycle. The chains of the block are those of run $top_run and the chains\
of the slice those of run $slice_run."] ""]
set order [concat $order [order_section "Block chains" $top_chains "block"] \
  [order_section "Slice chains" $slice_chains "slice"]]

set path    [dict get $options -order]
set channel [open $path w]
puts $channel [join $order \n]
close $channel
puts "scan_chain_tables: order of [thousands [expr {$top_total + $slice_total}]] flops written to $path"
