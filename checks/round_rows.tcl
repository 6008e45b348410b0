# Rounding rows of a bench run

if {[llength $argv] != 6} {
  puts "round_rows: FAIL, give run, outcome, log, status, case root and cases"
  exit 1
}
lassign $argv run outcome log status root case_list
set cases [split $case_list ,]

# Read the rows that each case expects
set total_rows 0
set total_values 0
foreach name $cases {
  set folder [file join $root $name]
  foreach file {count.hex rows.hex} {
    if {![file readable [file join $folder $file]]} {
      puts "$run: FAIL, no [file join $folder $file]"
      exit 1
    }
  }
  set channel [open [file join $folder count.hex]]
  set counts [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $counts] != 2 || ![string is xdigit -strict [lindex $counts 1]]} {
    puts "$run: FAIL, [file join $folder count.hex] is not two hex counts"
    exit 1
  }
  set rows [expr {"0x[lindex $counts 1]"}]
  set channel [open [file join $folder rows.hex]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != $rows} {
    puts "$run: FAIL, $name lists [llength $lines] rows against $rows in count.hex"
    exit 1
  }

  # Count the columns that hold a value, from each row's null flags
  set values 0
  foreach line $lines {
    if {[string length $line] != 130 || ![string is xdigit -strict $line]} {
      puts "$run: FAIL, $name has an unreadable row: $line"
      exit 1
    }
    set nulls [expr {"0x[string range $line 0 1]"}]
    for {set column 0} {$column < 8} {incr column} {
      if {!(($nulls >> $column) & 1)} {
        incr values
      }
    }
  }
  dict set expected $name rows $rows
  dict set expected $name values $values
  incr total_rows $rows
  incr total_values $values
}

# Tell whether an engine without its rounding explains a wrong column
# Such an engine drops the unit that the first dropped digit adds, so a
# value comes out one unit nearer zero. A value that overflows only once
# rounded comes out as the INT64 limit on its side, where null was due.
proc signed {hex} {
  set value [expr {"0x$hex"}]
  expr {$value >= 2**63 ? $value - 2**64 : $value}
}
proc unrounded {want want_null got got_null} {
  if {$got_null ne "0"} {
    return 0
  }
  set got [signed $got]
  if {$want_null eq "1"} {
    return [expr {$got == 2**63 - 1 || $got == -2**63}]
  }
  set want [signed $want]
  expr {($want > 0 && $got == $want - 1) || ($want < 0 && $got == $want + 1)}
}

# Sort the log's lines into the rounding cases and everything else
if {![file readable $log]} {
  puts "$run: FAIL, no log $log"
  exit 1
}
set channel [open $log]
set text [read $channel]
close $channel
foreach name $cases {
  dict set done $name 0
  dict set bad_rows $name 0
  dict set bad_columns $name 0
}
set bench_pass 0
set bench_fail 0
set stopped 0
set rows_matched -1
set other_errors {}
set other_mismatches {}
set columns_shown 0
set columns_unexpected {}
foreach line [split $text \n] {
  if {$line eq "BENCH PASS"} {
    set bench_pass 1
  } elseif {$line eq "BENCH FAIL"} {
    set bench_fail 1
  } elseif {[regexp {\] case (\S+) done, } $line -> name] && [dict exists $done $name]} {
    dict set done $name 1
  } elseif {[regexp {\] directed: \d+ rows checked, (\d+) matched} $line -> count]} {
    set rows_matched $count
  } elseif {[regexp {\] MISMATCH (\S+) document \d+ \(row \d+\): (\d+) of 8 columns wrong$} $line -> name columns]} {
    if {[dict exists $done $name]} {
      dict incr bad_rows $name
      dict incr bad_columns $name $columns
    } else {
      lappend other_mismatches $line
    }
  } elseif {[regexp {\] MISMATCH (\S+) document \d+ \(row \d+\) column \d: expected (\S+) null (\d), got (\S+) null (\S+)$} \
      $line -> name want want_null got got_null]} {
    if {[dict exists $done $name]} {
      incr columns_shown
      if {![unrounded $want $want_null $got $got_null]} {
        lappend columns_unexpected $line
      }
    }
  } elseif {[regexp {\] MISMATCH } $line]} {
    lappend other_mismatches $line
  } elseif {[regexp {\] ERROR too many mismatching rows$} $line]} {
    set stopped 1
  } elseif {[regexp {failed with \d+ errors$} $line]} {
    continue
  } elseif {[regexp {\] ERROR } $line] || [regexp {^(ERROR|Error|FATAL|Fatal)} $line]} {
    lappend other_errors $line
  }
}

# Report each case
set total_bad_rows 0
set total_bad_columns 0
set unfinished {}
foreach name $cases {
  set rows [dict get $expected $name rows]
  set mismatched [dict get $bad_rows $name]
  incr total_bad_rows $mismatched
  incr total_bad_columns [dict get $bad_columns $name]
  if {[dict get $done $name]} {
    puts "$run: $name, $rows rows with [dict get $expected $name values] values ran,\
      [expr {$rows - $mismatched}] matched, $mismatched mismatched ([dict get $bad_columns $name] columns)"
  } else {
    lappend unfinished $name
    puts "$run: $name did not finish, $mismatched of its $rows rows mismatched\
      ([dict get $bad_columns $name] columns) before the bench stopped"
  }
}

# The bench stops at its limit of mismatching rows. The rounding cases run
# ahead of its own cases, so every row compared by then was a rounding row.
set rows_ran $total_rows
if {$stopped} {
  if {$rows_matched < 0} {
    puts "$run: FAIL, the bench stopped without its count of matched rows, see $log"
    exit 1
  }
  set rows_ran [expr {$rows_matched + $total_bad_rows}]
  puts "$run: the bench stopped at its limit of mismatching rows, $rows_ran of $total_rows rounding rows ran"
}
foreach line [lrange $other_errors 0 9] {
  puts "$run: other error: $line"
}
foreach line [lrange $other_mismatches 0 9] {
  puts "$run: mismatch outside the rounding cases: $line"
}

# Judge a run that must pass
if {$outcome eq "pass"} {
  set reasons {}
  if {$status != 0} {
    lappend reasons "the simulation ended with exit status $status"
  }
  if {!$bench_pass} {
    lappend reasons "no pass line"
  }
  if {$total_bad_rows > 0} {
    lappend reasons "$total_bad_rows of $rows_ran rounding rows mismatched ($total_bad_columns columns)"
  }
  if {[llength $unfinished] > 0} {
    lappend reasons "unfinished cases [join $unfinished ,]"
  }
  if {[llength $other_errors] > 0 || [llength $other_mismatches] > 0} {
    lappend reasons "[expr {[llength $other_errors] + [llength $other_mismatches]}] other errors"
  }
  if {[llength $reasons] > 0} {
    puts "$run: FAIL, [join $reasons {, }], see $log"
    exit 1
  }
  puts "$run: PASS, $total_rows rounding rows with $total_values values ran and matched"
  exit 0
}

# Judge a run that must fail on the rounding rows alone. Every column that
# the bench prints must be one that the missing rounding explains.
set reasons {}
if {$status == 0} {
  lappend reasons "the simulation ended without an error"
}
if {!$bench_fail} {
  lappend reasons "the bench did not report a failure"
}
if {$total_bad_rows == 0} {
  lappend reasons "no rounding row mismatched"
}
if {[llength $other_errors] > 0 || [llength $other_mismatches] > 0} {
  lappend reasons "the bench also failed outside the rounding rows"
}
if {$columns_shown == 0} {
  lappend reasons "the bench printed no mismatching column"
}
foreach line $columns_unexpected {
  puts "$run: not explained by the missing rounding: $line"
}
if {[llength $columns_unexpected] > 0} {
  lappend reasons "[llength $columns_unexpected] printed columns that the missing rounding does not explain"
}
if {[llength $unfinished] > 0 && !$stopped} {
  lappend reasons "unfinished cases [join $unfinished ,] without the bench's limit"
}
if {[llength $reasons] > 0} {
  puts "$run: FAIL, [join $reasons {, }], see $log"
  exit 1
}
puts "$run: PASS, the check failed as expected: $total_bad_rows of $rows_ran rounding rows mismatched\
  ($total_bad_columns columns), each of the $columns_shown printed columns explained by the missing rounding"
exit 0
