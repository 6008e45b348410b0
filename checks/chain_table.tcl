# Scan chain table for the shift testbenches

# Reads a chain definition from the flow and writes one hex word a chain,
# the length times two plus the inversion between scan_in and scan_out.
# Two layouts are read. The engine's lists each flop with the parity at its
# scan input, so the output inversion is the opposite of the last flop's
# parity, since each flop passes its bit on from QN. The top's gives each
# chain's flop count and parity, and lists flops, latches and engine
# segments, whose flops are counted again here.
set definition [lindex $argv 0]
set output [lindex $argv 1]
puts "chain_table: reading $definition"
if {![file exists $definition]} {
  puts "chain_table: FAIL, no chain definition $definition"
  exit 1
}

set lengths {}
set inversions {}
set listed {}
set last_parity {}
set chain ""
set channel [open $definition]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ length (\d+)} $line -> chain length]} {
    dict set lengths $chain $length
  } elseif {[regexp {^(\d+) (\d+) \S+ ([01])$} $line -> flop_chain position parity]} {
    dict incr listed $flop_chain
    if {$position == [dict get $lengths $flop_chain]} {
      dict set inversions $flop_chain [expr {1 - $parity}]
    }
  } elseif {[regexp {^chain scan_in\[(\d+)\] \S+ flops (\d+) latches \d+ parity ([01])$} $line -> chain length parity]} {
    dict set lengths $chain $length
    dict set inversions $chain $parity
    dict set listed $chain 0
  } elseif {[regexp {^  flop } $line]} {
    dict incr listed $chain
  } elseif {[regexp {^  engine \S+ \S+ flops (\d+)$} $line -> count]} {
    dict incr listed $chain $count
  } elseif {[regexp {^  latch } $line] || [regexp {^(#|end$)} $line] || [string trim $line] eq ""} {
    continue
  } else {
    puts "chain_table: FAIL, unread line: $line"
    exit 1
  }
}
close $channel

# Check that each chain's listed flops add up to its length
set words {}
foreach chain [lsort -integer [dict keys $lengths]] {
  set length [dict get $lengths $chain]
  if {![dict exists $listed $chain] || [dict get $listed $chain] != $length || ![dict exists $inversions $chain]} {
    puts "chain_table: FAIL, chain $chain has length $length but lists [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : 0}] flops"
    exit 1
  }
  set inversion [dict get $inversions $chain]
  lappend words [format %08x [expr {2 * $length + $inversion}]]
  puts "chain_table: chain $chain length $length inversion $inversion"
}
if {[llength $words] == 0} {
  puts "chain_table: FAIL, no chains in $definition"
  exit 1
}

set channel [open $output w]
puts $channel [join $words \n]
close $channel
puts "chain_table: wrote [llength $words] chains to $output"
