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

# Replace the net on one pin of one instance in a netlist
# The instance is found by its escaped name and the pin within its block.
proc pin_net {text instance pin {replacement ""}} {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    error "bad_inputs: no instance $instance in the netlist"
  }
  set end [string first ";" $text $start]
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
  scan {
    # Swap the scan inputs of two flops in different chains
    # The positions differ, so both chains change length.
    set definition [lindex $argv 3]
    set picks {}
    foreach line [split [read_text $definition] "\n"] {
      if {[regexp {^(\d+) (\d+) (\S+) \d+$} $line -> chain position name]} {
        if {($chain == 0 && $position == 10) || ($chain == 1 && $position == 500)} {
          lappend picks [string map {\\ {}} $name]
        }
      }
    }
    if {[llength $picks] != 2} {
      error "bad_inputs: the chain definition has no flop 10 in chain 0 or 500 in chain 1"
    }
    lassign $picks first second
    set text [read_text $source]
    lassign [pin_net $text $first SI] unused first_net
    lassign [pin_net $text $second SI] unused second_net
    lassign [pin_net $text $first SI $second_net] text
    lassign [pin_net $text $second SI $first_net] text
    puts "bad_inputs: swapped SI of $first ($first_net) and $second ($second_net)"
    write_text $output $text
  }
  memory {
    # Hold bit 5 of word 17 at zero on every read
    set text [read_text $source]
    set changed [regsub {rd_out <= memory\[addr_in\];} $text \
      {rd_out <= (addr_in == 17) ? (memory[addr_in] \& ~(1 << 5)) : memory[addr_in];} text]
    if {$changed != 1} {
      error "bad_inputs: no read statement in $source"
    }
    write_text $output $text
    puts "bad_inputs: bit 5 of word 17 stuck at 0 in $output"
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
    error "bad_inputs: unknown kind $kind (reset, scan, memory, sdc or ir)"
  }
}
puts "bad_inputs: wrote $output"
