# Port comparison

# Read the netlist's ports as a dictionary of name and direction
proc read_ports {path} {
  set ports [dict create]
  set channel [open $path]
  foreach line [split [string trim [read $channel]] \n] {
    dict set ports [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $ports
}

# Compare a view's pins with the ports, both as name and direction,
# print each difference and return their count
proc compare_ports {name expected found} {
  set faults 0
  dict for {port direction} $expected {
    if {![dict exists $found $port]} {
      puts "$name: port $port has no pin"
      incr faults
    } elseif {[dict get $found $port] ne $direction} {
      puts "$name: pin $port is [dict get $found $port], the port is $direction"
      incr faults
    }
  }
  dict for {pin direction} $found {
    if {![dict exists $expected $pin]} {
      puts "$name: pin $pin is no port of the netlist"
      incr faults
    }
  }
  return $faults
}
