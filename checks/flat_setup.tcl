# Timing session across the hierarchy

# LEVEL flat links the top netlist with every engine copy, and LEVEL
# engine reads the engine alone. Parasitics come from each level's own
# file, one read for every engine copy.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
puts "flat_setup: $level level, mode $mode, corner $corner"

# Read the corner's libraries and the netlists
foreach library $::env(LIBS_[string toupper $corner]) {
  read_liberty $library
}
read_verilog $::env(ENGINE_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  link_design jpe_top
  set engines [lmap cell [get_cells g_engine*] {get_full_name $cell}]
} else {
  link_design jpe_engine
  set engines {}
}
puts "flat_setup: [llength [get_cells -hierarchical *]] instances, [llength $engines] engine copies"

# Read each level's parasitics
if {$level eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
} else {
  read_spef $::env(ENGINE_SPEF)
}
puts "flat_setup: parasitics from $::env(ENGINE_SPEF)[expr {$level eq "flat" ? " and $::env(TOP_SPEF)" : ""}]"

# Find whether each level has a clock tree
# A level without one drives its register clock pins straight from a few
# nets, each with thousands of loads.
proc largest_clock_fanout {prefix} {
  set largest 0
  set counted {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix eq "" ? [string first / $name] != [string last / $name] : [string first $prefix/ $name] != 0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $counted $net_name]} {
      dict set counted $net_name 1
      set largest [expr {max($largest, [llength [get_pins -of_objects $net]])}]
    }
  }
  return $largest
}

set untreed {}
if {$level eq "flat"} {
  set fanouts [list top [largest_clock_fanout ""] engine [largest_clock_fanout [lindex $engines 0]]]
} else {
  set fanouts [list engine [largest_clock_fanout ""]]
}
foreach {name fanout} $fanouts {
  puts "flat_setup: $name level, largest fanout of a register clock net $fanout"
  if {$fanout > 100} {
    lappend untreed $name
  }
}

# Count flat port budgets from each clock's arrival at the ports.
# The constraints count them from the register nearest the mean clock
# arrival, and over both levels that register moves with any change in
# either level.
if {$level eq "flat"} {
  source flow/top/flat_reference.tcl

  # Budget a port against a virtual copy of its clock, edged at the arrival
  proc at_port_arrival {clock} {
    set copy ${clock}_ports
    if {!$::propagated} {
      puts "flat_setup: port budgets of $clock count from its ideal edge"
      return [list -clock $clock]
    }
    if {[llength [get_clocks -quiet $copy]] == 0} {
      if {![dict exists $::port_arrival $clock $::corner]} {
        error "flat_setup: no port arrival of $clock at $::corner"
      }
      set arrival [dict get $::port_arrival $clock $::corner]
      set real [lindex [get_clocks $clock] 0]
      create_clock -name $copy -period [get_property $real period] \
        -waveform [lmap edge [$real waveform] {sta::time_sta_ui $edge}]
      set_clock_latency -source $arrival [get_clocks $copy]
      foreach {check value} [clock_uncertainty $clock] {
        set_clock_uncertainty -$check $value [get_clocks $copy]
      }
      puts [format "flat_setup: port budgets of %s count from %s, %.1f ps after the clock edge at %s" \
        $clock $copy $arrival $::corner]
    }
    list -clock $copy
  }

  # Read a clock's setup and hold uncertainty back from the constraints
  proc clock_uncertainty {clock} {
    set channel [file tempfile path]
    close $channel
    write_sdc $path
    set channel [open $path]
    set found {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) \{?([^ {}]+)\}?$} $line -> check value name]
          && $name eq $clock} {
        dict set found $check $value
      }
    }
    close $channel
    file delete $path
    if {[dict size $found] != 2} {
      error "flat_setup: no setup and hold uncertainty of $clock in the constraints"
    }
    return $found
  }

  # Put the replacement back after every source command.
  # The sign-off command's SDC procedures, which the constraints source,
  # define at_mean_arrival afresh.
  trace add execution source leave {apply {{command code result operation} {
    if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne {at_port_arrival $clock}} {
      proc ::at_mean_arrival {clock} {at_port_arrival $clock}
    }
  }}}
}

# Read the mode's constraints, with propagated clocks once every level has a tree
# Without a tree at some level the clocks stay ideal everywhere, because a
# propagated clock would carry the unbuffered net's delay into every copy.
set propagated [expr {[llength $untreed] == 0}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set real_clocks [lmap clock [all_clocks] {expr {[$clock is_virtual] ? [continue] : $clock}}]
if {$propagated} {
  set_propagated_clock $real_clocks
  puts "flat_setup: clocks propagated"
} else {
  puts "flat_setup: NOTE clocks ideal, no clock tree at the [join $untreed { and }] level"
}
if {$level eq "flat" && $propagated && [llength [get_clocks -quiet *_ports]] == 0} {
  puts "flat_setup: FAIL, no port budget counts from a port arrival"
  exit 1
}

# Widen the derates on the macros, which have a typical view only
# The engine's own constraints do this, but only the top's are read here.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Count the nets left without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat_setup: FAIL, the parasitic annotation report could not be read"
  exit 1
}
puts "flat_setup: $unannotated drivers without parasitics"
