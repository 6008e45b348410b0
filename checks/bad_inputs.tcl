# Deliberately bad inputs for the checks

# Each kind writes a faulty copy under build/ so that a check can be shown
# to fail on it. Nothing written here is ever committed.
set kind [lindex $argv 0]
set source [lindex $argv 1]
set output [lindex $argv 2]
file mkdir [file dirname $output]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Find one instance in a netlist, from its escaped name to its ";"
# A match must be followed by the instance's opening bracket, so that a
# net of the same name is passed over.
proc instance_range {text instance} {
  set start 0
  while {1} {
    set start [string first "\\$instance " $text $start]
    if {$start < 0} {
      error "bad_inputs: no instance $instance in the netlist"
    }
    set after [expr {$start + [string length $instance] + 2}]
    if {[regexp -start $after {\A\s*\(} $text]} {
      return [list $start [string first ";" $text $start]]
    }
    set start $after
  }
}

# Replace the net on one pin of one instance in a netlist
proc pin_net {text instance pin {replacement ""}} {
  lassign [instance_range $text $instance] start end
  set open [string first ".$pin\(" $text $start]
  if {$open < 0 || $open > $end} {
    error "bad_inputs: no pin $pin on $instance"
  }
  set first [expr {$open + [string length $pin] + 2}]
  set close [string first ")" $text $first]
  set net [string trim [string range $text $first [expr {$close - 1}]]]
  if {$replacement ne ""} {
    set text [string replace $text $first [expr {$close - 1}] $replacement]
  }
  return [list $text $net]
}

# Replace the cell of one instance in a netlist
proc instance_cell {text instance cell replacement} {
  lassign [instance_range $text $instance] start end
  set line_start [expr {[string last "\n" $text $start] + 1}]
  set found [string trim [string range $text $line_start [expr {$start - 1}]]]
  if {$found ne $cell} {
    error "bad_inputs: $instance is a $found, not a $cell"
  }
  string replace $text $line_start [expr {$start - 1}] " $replacement "
}

# List the flops of one chain in shift order from a chain definition
# The engine's definition lists flops by chain and position. The top's
# lists top flops and engine segments, whose flops are left empty here
# because they belong to the other netlist.
proc chain_flops {path chain} {
  set flops {}
  set current ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^(\d+) \d+ (\S+) [01]$} $line -> flop_chain name]} {
      if {$flop_chain == $chain} {
        lappend flops [string map {\\ {}} $name]
      }
    } elseif {[regexp {^chain scan_in\[(\d+)\]} $line -> current]} {
      continue
    } elseif {$current eq $chain && [regexp {^  flop (\S+) } $line -> name]} {
      lappend flops [string map {\\ {}} $name]
    } elseif {$current eq $chain && [regexp {^  engine \S+ \S+ flops (\d+)$} $line -> count]} {
      lappend flops {*}[lrepeat $count ""]
    }
  }
  if {[llength $flops] == 0} {
    error "bad_inputs: $path lists no flops of chain $chain"
  }
  return $flops
}

switch $kind {
  reset {
    # Cut the asynchronous reset of both core reset synchronizer stages
    set text [read_text $source]
    foreach stage {0 1} {
      lassign [pin_net $text "u_core_reset_sync.stages\[$stage\]\$_DFF_PN0_" RESETN "1'b1"] text net
      puts "bad_inputs: u_core_reset_sync.stages\[$stage\] RESETN was $net, now tied high"
    }
    write_text $output $text
  }
  reset_reach {
    # Feed the core reset synchronizer's output into a second register
    # The second stage of the reset pipeline takes its D input from the
    # synchronizer's last stage, as the first stage does.
    set text [read_text $source]
    set names {}
    foreach prefix {u_core_reset_sync.stages[1] u_reset_pipeline.stages[1]} {
      set pattern "(\\S+) +\\\\([string map {. \\. \[ \\\[ \] \\\]} $prefix]\\S*) +\\("
      set flops {}
      foreach {match cell name} [regexp -all -inline $pattern $text] {
        if {[regexp {^S?DFF|^SDFH} $cell]} {
          lappend flops $name
        }
      }
      if {[llength $flops] != 1} {
        error "bad_inputs: [llength $flops] flops named $prefix* in $source"
      }
      lappend names [lindex $flops 0]
    }
    lassign $names stage register
    set net [lindex [pin_net $text $stage QN] 1]
    lassign [pin_net $text $register D $net] text old
    puts "bad_inputs: $register D was $old, now $net from $stage"
    write_text $output $text
  }
  scan_swap {
    # Swap two neighbouring flops of one chain
    # Flop P takes its bit from flop P+1, which takes it from flop P-1, and
    # flop P+2 from flop P. The chain keeps its length and its output
    # stream, so only the order differs from the definition.
    lassign [lrange $argv 3 5] definition chain position
    set flops [chain_flops $definition $chain]
    set names [lrange $flops [expr {$position - 1}] [expr {$position + 1}]]
    if {[llength $names] != 3 || "" in $names} {
      error "bad_inputs: chain $chain has no flops $position to [expr {$position + 2}] in this netlist"
    }
    set text [read_text $source]
    set nets [lmap name $names {lindex [pin_net $text $name SI] 1}]
    foreach name $names net [list [lindex $nets 2] [lindex $nets 0] [lindex $nets 1]] {
      lassign [pin_net $text $name SI $net] text
    }
    puts "bad_inputs: chain $chain flops $position and [expr {$position + 1}] swapped ([lindex $names 0], [lindex $names 1])"
    write_text $output $text
  }
  scan_cut {
    # Tie the scan input of one flop of one chain low
    lassign [lrange $argv 3 5] definition chain position
    set name [lindex [chain_flops $definition $chain] [expr {$position - 1}]]
    if {$name eq ""} {
      error "bad_inputs: flop $position of chain $chain is not in this netlist"
    }
    set text [read_text $source]
    lassign [pin_net $text $name SI "1'b0"] text net
    puts "bad_inputs: chain $chain flop $position ($name) cut from $net, its scan input tied low"
    write_text $output $text
  }
  memory {
    # Hold one bit of one word of a macro model on every read
    # The copy is renamed, so that it can stand beside the good model.
    lassign [lrange $argv 3 5] word bit value
    set text [read_text $source]
    if {![regexp {module (\w+)} $text -> name]} {
      error "bad_inputs: no module in $source"
    }
    set text [string map [list "module $name " "module ${name}_stuck "] $text]
    set stuck [join [list "begin" \
      "          rd_out <= memory\[addr_in\];" \
      "          if (addr_in == $word) begin" \
      "            rd_out\[$bit\] <= 1'b$value;" \
      "          end" \
      "        end"] "\n"]
    if {[regsub -all {rd_out <= memory\[addr_in\];} $text [string map {& \\& \\ \\\\} $stuck] text] != 1} {
      error "bad_inputs: no single read statement in $source"
    }
    write_text $output "// Generated by checks/bad_inputs.tcl from $source\n$text"
    puts "bad_inputs: ${name}_stuck reads bit $bit of word $word as $value"
  }
  macro {
    # Give one macro instance of the engine netlist the stuck model
    # With a module name given, the engine module is renamed too, so that
    # one engine of the top can be faulty beside good ones.
    lassign [lrange $argv 3 5] instance cell module
    set text [read_text $source]
    set text [instance_cell $text $instance $cell ${cell}_stuck]
    if {$module ne ""} {
      if {[regsub {^module jpe_engine \(} $text "module $module (" text] != 1} {
        error "bad_inputs: $source does not begin with module jpe_engine"
      }
    }
    write_text $output $text
    puts "bad_inputs: $instance is a ${cell}_stuck[expr {$module ne "" ? " in module $module" : ""}]"
  }
  engine {
    # Make one engine instance of the top netlist the faulty module
    lassign [lrange $argv 3 4] instance module
    set text [read_text $source]
    set text [instance_cell $text $instance jpe_engine $module]
    write_text $output $text
    puts "bad_inputs: $instance is a $module"
  }
  sdc {
    # Tighten the core clock from 714 ps to 500 ps
    set text [read_text $source]
    if {[regsub {create_clock -name clk -period 714 } $text {create_clock -name clk -period 500 } text] != 1} {
      error "bad_inputs: no 714 ps core clock in $source"
    }
    write_text $output $text
    puts "bad_inputs: core clock at 500 ps in $output"
  }
  ir {
    # Write a report whose VDD drops add up to 2.5%
    set drops [dict create jpe_top {VDD 2.1 VSS 1.2} jpe_engine {VDD 0.4 VSS 0.3}]
    set name [file tail [file dirname $output]]
    set items {}
    dict for {net value} [dict get $drops $name] {
      lappend items "{\"name\": \"drop/$net\", \"status\": \"pass\", \"text\": \"$value % (at most 9)\"}"
    }
    write_text $output "{\"name\": \"$name\", \"checks\": {\"ir\": {\"status\": \"pass\", \"items\": \[[join $items {, }]\]}}}\n"
    puts "bad_inputs: $output with drops [dict get $drops $name]"
  }
  default {
    error "bad_inputs: unknown kind $kind (reset, reset_reach, scan_swap, scan_cut, memory, macro, engine, sdc or ir)"
  }
}
puts "bad_inputs: wrote $output"
