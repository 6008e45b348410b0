# Reset synchronizer reach

# Each synchronizer's output falls asynchronously, so it may reach only
# the registers and ports listed for it. Any other register input that it
# reaches can split the state behind a port at the fall of rst_n.
set synchronizers {
  u_core_reset_sync       {registers {u_reset_pipeline.stages[0]} ports {}}
  u_stream_in_reset_sync  {registers {} ports {s_axis_tready}}
  u_stream_out_reset_sync {registers {} ports {m_axis_tvalid}}
}

# Read the libraries and both netlists
foreach library $::env(LIBS) {
  read_liberty $library
}
foreach netlist [list $::env(ENGINE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $netlist]} {
    puts "reset_reach: FAIL, no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design jpe_top
puts "reset_reach: $::env(TOP_NETLIST) with $::env(ENGINE_NETLIST)"

set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

# Walk forward from a pin through wires and combinational cells.
# The walk ends at register inputs, at output ports and at macro pins.
# It ignores case analysis, so a path closed by a constant still counts.
proc reach {outputs} {
  global register_cells
  set ends {}
  set visited {}
  set queue [get_nets -of_objects $outputs]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend ends [list port [get_full_name $port] ""]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$pin instance]
      if {[dict exists $register_cells [get_full_name $cell]] || [get_property $cell is_macro]} {
        lappend ends [list register [get_full_name $pin] [get_full_name $cell]]
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $ends
}

# Check each synchronizer's last stage
set failed 0
foreach {synchronizer allowed} $synchronizers {
  set stages {}
  foreach cell [get_cells -quiet "$synchronizer.stages\[1\]*"] {
    if {[dict exists $register_cells [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  if {[llength $stages] != 1} {
    puts "reset_reach: $synchronizer, [llength $stages] registers match its last stage"
    incr failed
    continue
  }
  set outputs [get_pins -of_objects $stages -filter "direction == output"]
  set found {}
  set stray 0
  foreach end [reach $outputs] {
    lassign $end kind name cell
    set known ""
    if {$kind eq "port" && $name in [dict get $allowed ports]} {
      set known $name
    }
    foreach register [dict get $allowed registers] {
      if {$kind eq "register" && [string first $register $cell] == 0} {
        set known $register
      }
    }
    if {$known ne ""} {
      lappend found $known
    } else {
      puts "reset_reach: $synchronizer, stray endpoint, $kind $name"
      incr stray
    }
  }
  foreach name [concat [dict get $allowed registers] [dict get $allowed ports]] {
    if {$name ni $found} {
      puts "reset_reach: $synchronizer, missing endpoint $name"
      incr failed
    }
  }
  puts "reset_reach: $synchronizer ([get_property $stages ref_name]), [llength [lsort -unique $found]] allowed endpoints, $stray stray"
  incr failed $stray
}

if {$failed} {
  puts "reset_reach: FAIL, $failed endpoints wrong"
  exit 1
}
puts "reset_reach: PASS"
