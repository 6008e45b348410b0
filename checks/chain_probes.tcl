# Scan chain probes for the shift testbenches

# Take the output folder, a chain definition and its netlist, and for the
# top also the engine's definition and netlist
lassign $argv folder definition netlist engine_definition engine_netlist
file mkdir $folder

proc fail {message} {
  puts "chain_probes: FAIL, $message"
  foreach path [list $::definition $::engine_definition] netlist [list $::netlist $::engine_netlist] {
    if {$path ne "" && [file exists $path] && [file exists $netlist] && [file mtime $path] > [file mtime $netlist]} {
      puts "chain_probes: note that $path is newer than $netlist, which a layout run in progress can cause"
    }
  }
  exit 1
}

proc read_lines {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Read every cell instance of a netlist as name and cell
# Names are kept without escapes, as the chain definitions give them once
# their backslashes are dropped.
proc read_instances {path} {
  puts "chain_probes: reading $path"
  set cells [dict create]
  foreach line [read_lines $path] {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+\\(\S+)\s+\(} $line -> cell name]
        || [regexp {^\s+([A-Za-z_]\w*)\s+([A-Za-z_][\w$]*)\s+\(} $line -> cell name]} {
      dict set cells $name $cell
    }
  }
  puts "chain_probes: [dict size $cells] instances"
  return $cells
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Read the engine's definition: header lines, then one line a flop
proc read_engine_definition {path} {
  set chains [dict create]
  foreach line [read_lines $path] {
    if {[regexp {^chain (\d+) \S+ \S+ length (\d+) lockup (\S+)$} $line -> chain length lockup]} {
      dict set chains $chain length $length
      dict set chains $chain lockup [plain_name $lockup]
      dict set chains $chain flops {}
    } elseif {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name parity]} {
      if {![dict exists $chains $chain]} {
        fail "$path lists flop $name before the header of chain $chain"
      }
      set flops [dict get $chains $chain flops]
      if {$position != [llength $flops] + 1} {
        fail "$path lists flop $position of chain $chain out of order"
      }
      lappend flops [list [plain_name $name] $parity]
      dict set chains $chain flops $flops
    } elseif {[string trim $line] ne ""} {
      fail "unread line in $path: $line"
    }
  }
  dict for {chain fields} $chains {
    if {[llength [dict get $fields flops]] != [dict get $fields length]} {
      fail "$path gives chain $chain length [dict get $fields length] but lists [llength [dict get $fields flops]] flops"
    }
  }
  return $chains
}

# Check that an element is in the netlist with a cell of its kind
proc check_cell {cells name pattern what} {
  if {![dict exists $cells $name]} {
    fail "$what $name is not in the netlist"
  }
  if {![string match $pattern [dict get $cells $name]]} {
    fail "$what $name is a [dict get $cells $name]"
  }
}

# Check that the listed flops are every scan flop of a netlist, once each
# A scan flop on no chain would escape the shift check, so it fails here.
# Spare flops wait for a metal-only change with their clock tied low and
# are on no chain by design, so they are counted apart.
proc check_coverage {cells listed what} {
  set seen [dict create]
  foreach name $listed {
    if {[dict exists $seen $name]} {
      fail "$what flop $name is listed twice"
    }
    dict set seen $name 1
  }
  set missing {}
  set unscanned 0
  set spares 0
  dict for {name cell} $cells {
    if {[string match spare_* $name]} {
      incr spares
    } elseif {[string match SDF* $cell]} {
      if {![dict exists $seen $name]} {
        lappend missing $name
      }
    } elseif {[regexp {^(DFF|DHL)} $cell]} {
      incr unscanned
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] $what scan flops are on no chain, first [lindex $missing 0]"
  }
  puts "chain_probes: $what, [dict size $seen] scan flops all on the chains, $unscanned flops without scan, $spares spare cells apart"
}

# Each element is a chain, flop position, kind, polarity, probe and name.
# The probe of a flop is its QN and of a latch its Q. Its polarity is the
# inversion of the probe against the bit shifted in, or 2 where the
# definition does not give it and the testbench measures it.
set elements {}

proc add_element {chain position kind polarity hierarchy name} {
  set pin [expr {$kind eq "latch" ? "Q" : "QN"}]
  lappend ::elements [list $chain $position $kind $polarity "dut.$hierarchy\\$name .$pin" $name]
}

if {$engine_definition eq ""} {

  # Engine alone, with parities from its definition
  set cells [read_instances $netlist]
  set chains [read_engine_definition $definition]
  set listed {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach flop [dict get $chains $chain flops] {
      lassign $flop name parity
      check_cell $cells $name SDF* "chain $chain"
      incr position
      add_element $chain $position flop [expr {1 - $parity}] "" $name
      lappend listed $name
    }
    set lockup [dict get $chains $chain lockup]
    check_cell $cells $lockup DLL* "chain $chain"
    add_element $chain $position latch [expr {1 - $parity}] "" $lockup
  }
  check_coverage $cells $listed engine

} else {

  # Top, with each engine segment taken from the engine's definition
  set cells [read_instances $netlist]
  set engine_cells [read_instances $engine_netlist]
  set engine_chains [read_engine_definition $engine_definition]
  set engine_listed {}
  dict for {chain fields} $engine_chains {
    foreach flop [dict get $fields flops] {
      lappend engine_listed [lindex $flop 0]
    }
  }
  check_coverage $engine_cells $engine_listed engine

  set listed {}
  set chain ""
  foreach line [read_lines $definition] {
    if {[regexp {^chain scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) latches (\d+) parity [01]$} $line -> chain out length latch_count]} {
      if {$out != $chain} {
        fail "chain $chain ends at scan_out\[$out\]"
      }
      set position 0
      set latches 0
    } elseif {[regexp {^  flop (\S+) \S+ \S+$} $line -> name]} {
      set name [plain_name $name]
      check_cell $cells $name SDF* "chain $chain"
      incr position
      add_element $chain $position flop 2 "" $name
      lappend listed $name
    } elseif {[regexp {^  latch (\S+) \S+ \S+$} $line -> name]} {
      set name [plain_name $name]
      check_cell $cells $name DLL* "chain $chain"
      incr latches
      add_element $chain $position latch 2 "" $name
    } elseif {[regexp {^  engine (\S+) scan_in\[(\d+)\] flops (\d+)$} $line -> instance index count]} {
      set instance [plain_name $instance]
      check_cell $cells $instance jpe_engine "chain $chain"
      if {![dict exists $engine_chains $index]} {
        fail "chain $chain passes engine chain $index, which the engine's definition does not give"
      }
      set segment [dict get $engine_chains $index]
      if {[dict get $segment length] != $count} {
        fail "chain $chain counts $count flops in $instance chain $index, the engine's definition [dict get $segment length]"
      }
      foreach flop [dict get $segment flops] {
        incr position
        add_element $chain $position flop 2 "\\$instance ." [lindex $flop 0]
      }
      add_element $chain $position latch 2 "\\$instance ." [dict get $segment lockup]
      incr latches
    } elseif {$line eq "end"} {
      if {$position != $length} {
        fail "chain $chain gives $length flops but lists $position"
      }
      if {$latches != $latch_count + 1} {
        fail "chain $chain gives $latch_count latches but lists [expr {$latches - 1}] outside the engine"
      }
      set chain ""
    } elseif {![regexp {^#} $line] && [string trim $line] ne ""} {
      fail "unread line in $definition: $line"
    }
  }
  check_coverage $cells $listed top
}

# Write the probes as an include for the testbench, and the element list
set include [file join $folder scan_probes.svh]
set channel [open $include w]
puts $channel "// Generated by checks/chain_probes.tcl from $definition and $netlist"
puts $channel "localparam int PROBES = [llength $elements];"
puts $channel "wire \[PROBES-1:0\] probe;"
set index 0
foreach element $elements {
  puts $channel "assign probe\[$index\] = [lindex $element 4];"
  incr index
}
close $channel

set list [file join $folder scan_probes.txt]
set channel [open $list w]
foreach element $elements {
  lassign $element chain position kind polarity probe name
  puts $channel "$chain $position $kind $polarity $name"
}
close $channel

set chain_count [llength [lsort -unique [lmap element $elements {lindex $element 0}]]]
puts "chain_probes: wrote [llength $elements] probes of $chain_count chains to $include and $list"
