# Scan chain tracing

# List the next chain elements that a net feeds, each with the count of
# inverters passed on the way.
# A chain passes scan flops (SI in), lockup latches (D in), buffers,
# inverters and, at the top, an engine from scan_in to scan_out.
proc scan_next_stops {net {inverters 0}} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match scan_in* $pin]} {
      lappend stops [list block $iterm $inverters]
    } elseif {$pin eq "SI"} {
      lappend stops [list flop $iterm $inverters]
    } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
      lappend stops [list latch $iterm $inverters]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
      set passed [expr {$inverters + ($kind eq "INV")}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[scan_next_stops [$output getNet] $passed]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inverters]
    }
  }
  return $stops
}

# Return the net on the first connected output pin of the names given
proc scan_driven_output {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Read the chains of a block from its chain definition.
# A line "chain K scan_in[K] scan_out[K] length L ..." gives a chain's
# length, and the lines "K POSITION INSTANCE PARITY" its flops in order
# with the parity of the bit at each scan input. Returns each chain's
# length and the parity of its output, behind the last flop's QN.
proc scan_read_lengths {path} {
  set lengths [dict create]
  set last [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)\s.*\slength\s+(\d+)} $line -> index length]} {
      dict set lengths $index $length
    } elseif {[regexp {^(\d+)\s+\d+\s+\S+\s+([01])\s*$} $line -> index parity]} {
      dict set last $index $parity
    }
  }
  close $channel
  set result [dict create]
  dict for {index length} $lengths {
    if {![dict exists $last $index]} {
      error "scan chains: $path lists no flops of chain $index"
    }
    dict set result $index [list $length [expr {1 - [dict get $last $index]}]]
  }
  return $result
}

# Trace one chain from its scan_in port.
# Engines count with the length and output parity of their own chain of
# the same index, given as a dictionary. Returns the flop count, the count of
# inversions from scan_in to scan_out, the name of the port or the reason
# where the trace ended, and the elements in order, each a kind (flop,
# latch, block) and an instance name, with the pin for a block.
proc scan_trace {block port_name block_lengths} {
  set net [[$block findBTerm $port_name] getNet]
  set flops 0
  set inversions 0
  set ended ""
  set elements {}
  for {set guard 0} {$guard < 100000 && $ended eq ""} {incr guard} {
    set stops [scan_next_stops $net]
    if {[llength $stops] != 1} {
      set ended "breaks after $flops flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object passed
    incr inversions $passed
    switch $kind {
      port {
        set ended [$object getName]
        break
      }
      flop {
        incr flops
        set inst [$object getInst]
        lappend elements [list flop [$inst getName]]
        set net [scan_driven_output $inst {Q}]
        if {$net eq "NULL"} {
          set net [scan_driven_output $inst {QN}]
          incr inversions
        }
      }
      latch {
        lappend elements [list latch [[$object getInst] getName]]
        set net [scan_driven_output [$object getInst] {Q}]
      }
      block {
        set pin [[$object getMTerm] getName]
        if {![regexp {\[(\d+)\]} $pin -> index] || ![dict exists $block_lengths $index]} {
          set ended "passes [[$object getInst] getName] pin $pin, whose chain length is not given"
          break
        }
        lassign [dict get $block_lengths $index] length block_inversions
        incr flops $length
        incr inversions $block_inversions
        lappend elements [list block "[[$object getInst] getName] $pin"]
        set net [scan_driven_output [$object getInst] [list [string map {scan_in scan_out} $pin]]]
      }
    }
    if {$net eq "NULL"} {
      set ended "breaks after $flops flops (open output)"
    }
  }
  return [list $flops $inversions $ended $elements]
}

# Write the chain definition of a block: each chain's ports, length and
# inversions, then its elements in shift order with their places in um.
proc scan_write_chains {block path block_lengths title} {
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend names [$bterm getName]
    }
  }
  set channel [open $path w]
  puts $channel "# $title"
  puts $channel "# Shift on scan_clk with test_mode and scan_en high. Elements are listed from"
  puts $channel "# scan_in to scan_out: flop and latch with instance and place in um, engine"
  puts $channel "# with its pin and the length of its own chain. A parity of 1 means that"
  puts $channel "# scan_out gives each bit inverted, through QN outputs and inverters."
  set lengths {}
  foreach name [lsort -dictionary $names] {
    lassign [scan_trace $block $name $block_lengths] flops inversions ended elements
    if {![string match scan_out* $ended]} {
      close $channel
      error "scan chains: $name $ended"
    }
    set latches [llength [lsearch -all -index 0 $elements latch]]
    puts $channel "chain $name $ended flops $flops latches $latches parity [expr {$inversions % 2}]"
    foreach element $elements {
      lassign $element kind name_and_pin
      if {$kind eq "block"} {
        lassign $name_and_pin inst_name pin
        regexp {\[(\d+)\]} $pin -> index
        puts $channel "  engine $inst_name $pin flops [lindex [dict get $block_lengths $index] 0]"
      } else {
        lassign [[$block findInst $name_and_pin] getLocation] x y
        puts $channel [format "  %s %s %.3f %.3f" $kind $name_and_pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    puts $channel "end"
    lappend lengths $flops
  }
  close $channel
  return $lengths
}
