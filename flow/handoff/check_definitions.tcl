#!/usr/bin/env tclsh
# Hand-off scan and BIST definition check

package require json

lassign $argv name kind definition top_netlist engine_netlist
set faults 0

proc fault {message} {
  global name faults
  puts "$name: $message"
  incr faults
}

# Read a definition and a netlist's instances with their masters
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc instances {path} {
  set found [dict create]
  foreach {match master instance} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s+\(} [read_file $path]] {
    dict set found $instance $master
  }
  return $found
}
set data [json::json2dict [read_file $definition]]
set top [instances $top_netlist]
set engine [instances $engine_netlist]
set package [read_file rtl/jpe_pkg.sv]
regexp {NUM_ENGINES = (\d+);} $package -> engines
regexp {MACROS_PER_ENGINE = (\d+);} $package -> macros_per_engine
puts "$name: [dict size $top] top and [dict size $engine] engine instances, $engines engines"

if {$kind eq "scan"} {

  # Check the engine's chains against its netlist
  set engine_lengths [dict create]
  foreach chain [dict get $data engine chains] {
    set index [dict get $chain index]
    dict set engine_lengths $index [dict get $chain length]
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      fault "engine chain $index lists [llength [dict get $chain flops]] flops and states [dict get $chain length]"
    }
    foreach flop [concat [lmap flop [dict get $chain flops] {dict get $flop instance}] [list [dict get $chain lockup_latch]]] {
      if {![dict exists $engine $flop]} {
        fault "engine chain $index names $flop, which the engine netlist lacks"
      }
    }
  }

  # Check each top chain's ports, engine, count and elements
  set chains [dict get $data chains]
  if {[llength $chains] != 4 * $engines} {
    fault "[llength $chains] chains for $engines engines"
  }
  set lengths {}
  set index 0
  foreach chain $chains {
    if {[dict get $chain scan_in] ne "scan_in\[$index\]" || [dict get $chain scan_out] ne "scan_out\[$index\]"} {
      fault "chain $index runs from [dict get $chain scan_in] to [dict get $chain scan_out]"
    }
    set flops 0
    set latches {}
    set blocks {}
    foreach element [dict get $chain elements] {
      set instance [dict get $element instance]
      switch [dict get $element kind] {
        flop {
          incr flops
        }
        latch {
          lappend latches $instance
        }
        engine {
          lappend blocks $instance
          set engine_chain [dict get $element chain]
          if {$engine_chain != $index % 4 || $instance ne "g_engine\[[expr {$index / 4}]\].u_engine"} {
            fault "chain $index passes $instance chain $engine_chain"
          } elseif {[dict get $element length] != [dict get $engine_lengths $engine_chain]} {
            fault "chain $index counts [dict get $element length] flops in its engine, whose chain has [dict get $engine_lengths $engine_chain]"
          }
          incr flops [dict get $element length]
        }
      }
      if {![dict exists $top $instance]} {
        fault "chain $index names $instance, which the top netlist lacks"
      }
    }
    if {[llength $blocks] != 1} {
      fault "chain $index passes [llength $blocks] engines"
    }
    if {$flops != [dict get $chain length] || $flops - [dict get $chain top_flops] != [dict get $engine_lengths [expr {$index % 4}]]} {
      fault "chain $index states [dict get $chain length] flops and lists $flops"
    }
    if {$latches ne [dict get $chain lockup_latches] || [llength $latches] == 0} {
      fault "chain $index lists lockup latches [dict get $chain lockup_latches] and holds $latches"
    }
    lappend lengths $flops
    incr index
  }

  # Hold every chain within 2% of the longest
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts [format "%s: %d chains of %d to %d flops, %.2f%% apart" $name [llength $lengths] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]
  if {$shortest < 0.98 * $longest} {
    fault "the shortest chain is more than 2% below the longest"
  }

} elseif {$kind eq "bist"} {

  # Check the instructions and the IDCODE
  set bits [dict get $data tap instruction_bits]
  set codes [lmap instruction [dict get $data tap instructions] {dict get $instruction code}]
  if {[llength [lsort -unique $codes]] != [llength $codes]} {
    fault "instruction codes repeat: $codes"
  }
  foreach code $codes {
    if {![regexp "^\[01\]{$bits}\$" $code]} {
      fault "instruction code $code is no $bits-bit code"
    }
  }
  if {([dict get $data idcode value] & 1) != 1} {
    fault "IDCODE [dict get $data idcode value] does not end in 1"
  }

  # Check that the status bits cover every macro of every engine once
  set length [dict get $data status length]
  set used [dict create [dict get $data status done_bit] done [dict get $data status busy_bit] busy]
  foreach macro [dict get $data status macros] {
    set bit [dict get $macro bit]
    if {[dict exists $used $bit] || $bit < 0 || $bit >= $length} {
      fault "status bit $bit is used twice or lies outside the $length bits"
    }
    dict set used $bit macro

    # Find the macro in the netlists
    lassign [split [dict get $macro instance] /] block_instance macro_instance
    if {![dict exists $top $block_instance] || [dict get $top $block_instance] ne "jpe_engine"} {
      fault "bit $bit names $block_instance, which is no engine of the top netlist"
    } elseif {![dict exists $engine $macro_instance] || [dict get $engine $macro_instance] ne [dict get $macro master]} {
      fault "bit $bit names $macro_instance of [dict get $macro master], which the engine netlist lacks"
    }
  }
  if {[dict size $used] != $length || [llength [dict get $data status macros]] != $macros_per_engine * $engines} {
    fault "[dict size $used] of $length status bits are defined for $engines engines"
  }
  puts "$name: [llength $codes] instructions, $length status bits, [llength [dict get $data status macros]] macros found in the netlists"

} else {
  error "$name: unknown definition kind $kind"
}

if {$faults > 0} {
  error "$name: FAIL"
}
puts "$name: PASS"
