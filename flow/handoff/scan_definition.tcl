#!/usr/bin/env tclsh
# Scan chain definition of the block

package require json::write

lassign $argv top_chains engine_chains shift_sdc json_output text_output

# Names as the netlists write them, without the layout's escapes
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Read the test clock and the held inputs from the shift mode's constraints
set clock_period ""
set held [dict create]
foreach line [read_lines $shift_sdc] {
  if {[regexp {^\s*create_clock\s.*-period\s+([0-9.]+)\s+\[get_ports\s+scan_clk\]} $line -> period]} {
    set clock_period $period
  }
  if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\}\]]+)\}?\]} $line -> value ports]} {
    foreach port $ports {
      dict set held $port $value
    }
  }
}
if {$clock_period eq "" || ![dict exists $held test_mode]} {
  error "scan: $shift_sdc gives no scan_clk period or test_mode setting"
}

# Read the engine's chains
set engine_chains_read [dict create]
set engine_flops [dict create]
foreach line [read_lines $engine_chains] {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) lockup (\S+)$} $line -> index scan_in scan_out length lockup]} {
    dict set engine_chains_read $index [list $scan_in $scan_out $length [plain $lockup]]
  } elseif {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> index position instance parity]} {
    dict lappend engine_flops $index [list $position [plain $instance] $parity]
  } elseif {[string trim $line] ne ""} {
    error "scan: cannot read '$line' in $engine_chains"
  }
}

# Read the top's chains
set chains {}
set chain ""
foreach line [read_lines $top_chains] {
  if {[regexp {^#} $line]} continue
  if {[regexp {^chain (\S+) (\S+) flops (\d+) latches (\d+) parity ([01])$} $line -> scan_in scan_out flops latches parity]} {
    set chain [dict create scan_in $scan_in scan_out $scan_out flops $flops latches $latches parity $parity elements {}]
  } elseif {[regexp {^  (flop|latch) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> kind instance x y]} {
    dict lappend chain elements [list $kind [plain $instance] $x $y]
  } elseif {[regexp {^  engine (\S+) scan_in\[(\d+)\] flops (\d+)$} $line -> instance index length]} {
    dict lappend chain elements [list engine [plain $instance] $index $length]
  } elseif {$line eq "end"} {
    lappend chains $chain
    set chain ""
  } elseif {[string trim $line] ne ""} {
    error "scan: cannot read '$line' in $top_chains"
  }
}
if {[llength $chains] == 0} {
  error "scan: no chains in $top_chains"
}
puts "scan: [llength $chains] top chains, [dict size $engine_chains_read] engine chains"

# Write the definition as JSON
proc json_strings {values} {
  json::write array {*}[lmap value $values {json::write string $value}]
}
set settings_shift [dict merge $held [dict create scan_en 1]]
set settings_capture [dict merge $held [dict create scan_en 0]]
set top_objects {}
set lengths {}
foreach chain $chains {
  set elements {}
  set latches {}
  set top_flops 0
  foreach element [dict get $chain elements] {
    lassign $element kind instance a b
    if {$kind eq "engine"} {
      lappend elements [json::write object kind [json::write string engine] instance [json::write string $instance] \
        chain $a length $b]
    } else {
      lappend elements [json::write object kind [json::write string $kind] instance [json::write string $instance] x $a y $b]
      if {$kind eq "latch"} {
        lappend latches $instance
      } else {
        incr top_flops
      }
    }
  }
  lappend lengths [dict get $chain flops]
  lappend top_objects [json::write object \
    scan_in [json::write string [dict get $chain scan_in]] \
    scan_out [json::write string [dict get $chain scan_out]] \
    length [dict get $chain flops] \
    top_flops $top_flops \
    lockup_latches [json_strings $latches] \
    inverted [expr {[dict get $chain parity] ? "true" : "false"}] \
    elements [json::write array {*}$elements]]
}
set engine_objects {}
dict for {index entry} $engine_chains_read {
  lassign $entry scan_in scan_out length lockup
  set flops [lmap flop [lsort -integer -index 0 [dict get $engine_flops $index]] {
    json::write object instance [json::write string [lindex $flop 1]] inverted_at_input [expr {[lindex $flop 2] ? "true" : "false"}]
  }]
  if {[llength $flops] != $length} {
    error "scan: engine chain $index lists [llength $flops] flops and states $length"
  }
  lappend engine_objects [json::write object index $index scan_in [json::write string $scan_in] \
    scan_out [json::write string $scan_out] length $length lockup_latch [json::write string $lockup] \
    flops [json::write array {*}$flops]]
}
proc json_settings {settings} {
  set pairs {}
  dict for {port value} $settings {
    lappend pairs $port $value
  }
  json::write object {*}$pairs
}
json::write indented 1
set channel [open $json_output w]
puts $channel [json::write object \
  design [json::write string jpe_top] \
  clock [json::write object port [json::write string scan_clk] period_ps $clock_period shift_edge [json::write string rise]] \
  enable [json::write string scan_en] \
  settings [json::write object shift [json_settings $settings_shift] capture [json_settings $settings_capture]] \
  chains [json::write array {*}$top_objects] \
  engine [json::write object design [json::write string jpe_engine] chains [json::write array {*}$engine_objects]]]
close $channel
puts "scan: wrote $json_output"

# Write the same as readable text
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set channel [open $text_output w]
puts $channel "Scan chains of jpe_top"
puts $channel ""
puts $channel "Every chain shifts on the rising edge of scan_clk ($clock_period ps period)."
puts $channel "Hold these inputs while shifting, with scan_en low for capture:"
dict for {port value} $settings_shift {
  puts $channel [format "  %-10s %s" $port $value]
}
puts $channel "Hold tck and trst_n low as well, so that the test access port, which is on"
puts $channel "no chain, stays in reset."
puts $channel ""
puts $channel [format "%d chains of %d to %d flops, the shortest %.2f%% below the longest." \
  [llength $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $channel "Each runs through top flops placed near its engine, a lockup latch, one chain"
puts $channel "of that engine, whose last element is the engine's own lockup latch, and on"
puts $channel "to its scan_out port. An inverted chain gives each bit inverted at scan_out."
puts $channel ""
puts $channel [format "%-13s %-14s %6s %9s %-22s %12s %8s" scan_in scan_out length top_flops engine engine_chain inverted]
foreach chain $chains {
  set engine [lsearch -inline -index 0 [dict get $chain elements] engine]
  set top_flops [llength [lsearch -all -index 0 [dict get $chain elements] flop]]
  puts $channel [format "%-13s %-14s %6d %9d %-22s %12s %8s" [dict get $chain scan_in] [dict get $chain scan_out] \
    [dict get $chain flops] $top_flops [lindex $engine 1] [lindex $engine 2] [expr {[dict get $chain parity] ? "yes" : "no"}]]
}
foreach chain $chains {
  puts $channel ""
  puts $channel "Chain [dict get $chain scan_in] to [dict get $chain scan_out], from scan_in, places in um"
  foreach element [dict get $chain elements] {
    lassign $element kind instance a b
    if {$kind eq "engine"} {
      puts $channel [format "  engine %s chain %d, %d flops" $instance $a $b]
    } else {
      puts $channel [format "  %-6s %s %s %s" $kind $instance $a $b]
    }
  }
}
dict for {index entry} $engine_chains_read {
  lassign $entry scan_in scan_out length lockup
  puts $channel ""
  puts $channel "Engine chain $index, $scan_in to $scan_out, $length flops and lockup latch $lockup"
  foreach flop [lsort -integer -index 0 [dict get $engine_flops $index]] {
    puts $channel "  [lindex $flop 1]"
  }
}
close $channel
puts "scan: wrote $text_output"
