# =============================================================================
# scan_chain_tables.tcl
# Chain tables of the test document from the chain files
# =============================================================================

set options [dict create -slice build/mgt_slice/scan_chains.txt -top build/mgt_top/scan_chains.txt \
  -document doc/test.rst]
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

set begin_marker ".. Begin of the tables written by scripts/scan_chain_tables.tcl (make doc-test)."
set end_marker   ".. End of the written tables."
set limit        1.05

# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
# Each chain becomes a dict of its header fields, its first flop, and the
# partition instance and partition flop where it enters a slice.
proc read_chains {path} {
  set chains  [dict create]
  set chain   ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    set key    [lindex $fields 0]
    if {$key eq "chain"} {
      set chain [lindex $fields 1]
      dict set chains $chain [dict create flops 0 top_flops 0 first "" partition "" entry ""]
    } elseif {$chain ne "" && $key in {scan_in scan_out length lockups out_parity}} {
      dict set chains $chain $key [lindex $fields 1]
    } elseif {$chain ne "" && [llength $fields] == 6 && [lindex $fields 2] eq "flop"} {
      set cell [lindex $fields 3]
      dict with chains $chain {
        incr flops
        if {$first eq ""} {
          set first $cell
        }
        if {[regexp {^([^/]+)/(.*)$} $cell -> instance inner]} {
          if {$partition eq ""} {
            set partition $instance
            set entry     $inner
          }
        } else {
          incr top_flops
        }
      }
    }
  }
  close $channel
  return $chains
}

set slice_chains [read_chains [dict get $options -slice]]
set top_chains   [read_chains [dict get $options -top]]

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

set slice_rows {}
dict for {chain info} $slice_chains {
  lappend slice_rows [list $chain "``[dict get $info scan_in]``" "``[dict get $info scan_out]``" \
    [dict get $info length] [dict get $info lockups] [dict get $info out_parity]]
}

set top_rows {}
dict for {chain info} $top_chains {
  set through none
  if {[dict get $info partition] ne ""} {
    set entry [dict get $info entry]
    if {![dict exists $slice_entry $entry]} {
      puts "scan_chain_tables: FAIL chain $chain enters [dict get $info partition] at $entry, which starts no slice chain"
      exit 1
    }
    set local   [dict get $slice_entry $entry]
    set through "``[dict get $info partition]`` chain $local"
    set inside  [expr {[dict get $info length] - [dict get $info top_flops]}]
    if {$inside != [dict get $slice_chains $local length]} {
      puts "scan_chain_tables: FAIL chain $chain holds $inside slice flops, slice chain $local has [dict get $slice_chains $local length]"
      exit 1
    }
  }
  lappend top_rows [list $chain "``[dict get $info scan_in]``" "``[dict get $info scan_out]``" \
    [dict get $info top_flops] $through [dict get $info length] [dict get $info lockups] [dict get $info out_parity]]
}

lassign [balance $slice_chains] slice_total slice_mean slice_most slice_ratio
lassign [balance $top_chains] top_total top_mean top_most top_ratio

set slice_balance [format "The slice holds %s scan flops. Its longest chain has %d flops, %.1f%% of\
the mean of %.1f." [thousands $slice_total] $slice_most $slice_ratio $slice_mean]
set top_balance [format "The block holds %s scan flops. Its longest chain has %d flops, %.1f%% of the\
mean of %.1f, against the specification's limit of %.0f%%." \
  [thousands $top_total] $top_most $top_ratio $top_mean [expr {100 * $limit}]]

set text [list $begin_marker "" \
  [wrap "The chains of the slice, seen at its own scan ports, are listed in the table below."] "" \
  [table {Chain Input Output Flops Lockups Parity} $slice_rows] "" \
  [wrap $slice_balance] "" \
  [wrap "The 36 chains of the block are listed in the table below. Top flops are those of the\
segment ahead of the slice. The flops and lockup latches of a chain include those of the slice\
chain that it passes through."] "" \
  [table {Chain Input Output {Top flops} {Slice chain} Flops Lockups Parity} $top_rows] "" \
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
  puts "scan_chain_tables: FAIL $path has no generated region"
  exit 1
}

set lines   [concat [lrange $lines 0 [expr {$first - 1}]] [split [join $text \n] \n] [lrange $lines [expr {$last + 1}] end]]
set channel [open $path w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "scan_chain_tables: [dict size $slice_chains] slice chains and [dict size $top_chains] block chains written to $path"
if {$top_ratio > 100.0 * $limit || $slice_ratio > 100.0 * $limit} {
  puts "scan_chain_tables: WARNING the longest chain is over the specification's limit"
}
