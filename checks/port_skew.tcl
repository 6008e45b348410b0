# Clock arrival at the port registers

source checks/flat_setup.tcl

# Interfaces by side, as port patterns with their direction
set top_interfaces {
  stream_in clk {in {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid} out {s_axis_tready}}
  stream_out clk {in {m_axis_tready} out {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}}
  ahb hclk {in {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready} out {hreadyout hrdata* hresp}}
  tap tck {in {tms tdi} out {tdo}}
}
set engine_interfaces {
  trunk clk {in {in_data* in_bytes* in_valid in_last in_prog in_prog_addr*} out {}}
  result clk {in {} out {res_data* res_column* res_null res_last res_valid}}
  credit clk {in {res_credit} out {in_credit}}
  bist clk {in {bist_start} out {bist_done bist_fail*}}
  reset clk {in {rst_n} out {}}
}

# Leave the flat session at once while its clocks are ideal
if {$level eq "flat" && !$propagated} {
  puts "port_skew: FAIL, clocks are ideal, so insertion delay and skew across the levels cannot be measured"
  exit 1
}

# Take a register's latency midway between early and late
# The pin's own active edge follows the cell, while the clock edge that
# launches it follows the register list, since a falling-edge register can
# be a rising-edge cell behind an inverter.
proc latency {pin clock_edge clock} {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  set pin_edge [expr {[string match DFFL* $cell_name] || [string match SDFL* $cell_name] ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$pin_edge]
  set early [get_property $pin arrival_min_$pin_edge]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$clock_edge eq "rise" ? 0 : 1}]]]
  return [expr {($late + $early) / 2.0 - $edge_time}]
}

# Index every flop's clock pin by its instance, with its clock
# Macros and clock gates are not sinks of the tree and are left out, and
# each clock's mean is taken over its rising-edge flops, as sign-off does.
set register_pins {}
set clock_latencies {}
foreach clock {clk hclk tck} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set value [latency $pin $edge $clock]
      if {$value eq ""} {
        continue
      }
      dict set register_pins [get_full_name $cell] [list $clock $value]
      if {$edge eq "rise"} {
        dict lappend clock_latencies $clock $value
      }
    }
  }
}

# Collect the registers that a set of pins reaches, on either side
# Inputs lead to the registers that capture them, and outputs come from the
# registers that launch them. The side outward of the pin is found the
# other way round.
proc registers_at {pins direction side} {
  global register_pins
  if {[llength $pins] == 0} {
    return {}
  }
  set inward [expr {$side eq "inner"}]
  if {($direction eq "in") == $inward} {
    set reached [get_fanout -from $pins -flat -endpoints_only]
  } else {
    set reached [get_fanin -to $pins -flat -startpoints_only]
  }
  set found {}
  foreach pin $reached {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $register_pins $name]} {
      dict set found $name [dict get $register_pins $name]
    }
  }
  return $found
}

# Print one row and hold each register to the clock's mean
set failures 0
proc row {interface side registers} {
  global clock_latencies judged failures
  if {[dict size $registers] == 0} {
    puts [format "port_skew: %-11s %-13s no registers found" $interface $side]
    incr failures
    return
  }
  set values [lmap {name entry} $registers {lindex $entry 1}]
  set clock [lindex [dict values $registers] 0 0]
  set clock_values [dict get $clock_latencies $clock]
  set mean [expr {[tcl::mathop::+ {*}$clock_values] / [llength $clock_values]}]
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set offset [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set verdict [expr {!$judged ? "" : $offset <= $bar ? " PASS" : " FAIL"}]
  puts [format "port_skew: %-11s %-13s %-4s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f, off the %s mean (%6.1f) by %5.1f ps, bar %4.1f%s" \
    $interface $side $clock [llength $values] $low $high $average [expr {$high - $low}] $clock $mean $offset $bar $verdict]
  if {$verdict eq " FAIL"} {
    incr failures
  }
}

# Report the engines' interfaces, and the top side facing them
# Only the flat session with every tree built is judged, since the engine's
# own sign-off already holds it to its own mean.
set judged [expr {$level eq "flat" && $propagated}]
foreach {interface clock directions} $engine_interfaces {
  set inner {}
  set outer {}
  foreach {direction patterns} $directions {
    if {$level eq "flat"} {
      set pins [get_pins [lmap engine $engines {lmap pattern $patterns {string cat $engine / $pattern}}]]
    } else {
      set pins [get_ports $patterns]
    }
    set inner [dict merge $inner [registers_at $pins $direction inner]]
    if {$level eq "flat"} {
      set outer [dict merge $outer [registers_at $pins $direction outer]]
    }
  }
  row $interface engine_side $inner
  if {$level eq "flat"} {
    row $interface top_side $outer
  }
}

# Report the top's own ports
if {$level eq "flat"} {
  foreach {interface clock directions} $top_interfaces {
    set registers {}
    foreach {direction patterns} $directions {
      set registers [dict merge $registers [registers_at [get_ports $patterns] $direction inner]]
    }
    row $interface top_ports $registers
  }
}

if {$failures > 0} {
  puts "port_skew: FAIL, $failures interfaces"
  exit 1
}
puts "port_skew: [expr {$judged ? "PASS" : "reported, not judged"}] $level $mode $corner"
