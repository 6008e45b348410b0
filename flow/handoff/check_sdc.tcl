# Hand-off constraints check

set sdc $::env(SDC)
set name $::env(CHECK)

# Link the hand-off netlist with its corner's libraries and wires
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design jpe_top
read_spef $::env(SPEF)

# Refuse delays that still hang on a register
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^[^#].*-reference_pin.*$} $text line]} {
  error "$name: a delay still counts from a register: $line"
}

# Read the constraints as the integrator does
read_sdc $sdc
puts "$name: read $sdc"

# Compare the slack at every data port with the slack under the project's constraints
set channel [open $::env(RECORD)]
set records [split [string trim [read $channel]] \n]
close $channel
set compared 0
set faults 0
set largest_difference 0.0
set worst_found 1e30
foreach record $records {
  if {[lindex $record 0] ne "port"} continue
  lassign $record kind port direction expected_max expected_min
  set object [get_ports $port]
  if {$object eq ""} {
    puts "$name: port $port is missing"
    incr faults
    continue
  }
  foreach side {max min} expected [list $expected_max $expected_min] {
    set found [get_property $object slack_$side]
    if {[string is double -strict $expected] != [string is double -strict $found]} {
      puts "$name: $port $side slack $found, expected $expected"
      incr faults
      continue
    }
    if {![string is double -strict $expected] || abs($expected) > 1e29} continue
    set difference [expr {$expected - $found}]
    if {abs($difference) > 0.05} {
      puts [format "%s: %s %s slack %.2f ps, expected %.2f ps" $name $port $side $found $expected]
      incr faults
    }
    set largest_difference [expr {max($largest_difference, abs($difference))}]
    set worst_found [expr {min($worst_found, $found)}]
    incr compared
  }
}
puts [format "%s: worst port slack %.2f ps" $name $worst_found]
puts [format "%s: %d port slacks compared, largest difference %.2f ps, %d faults" $name $compared $largest_difference $faults]
if {$compared == 0 || $faults > 0} {
  error "$name: FAIL"
}
puts "$name: PASS"
