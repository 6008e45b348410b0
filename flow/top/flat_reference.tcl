# Clock arrival at the ports

# Edge of each clock at the ports, in ps after its source edge, by corner
set port_arrival {
  clk      {ss 525 ff 325}
  hclk     {ss 180 ff 110}
  tck      {ss 205 ff 125}
  scan_clk {ss 475 ff 290}
}

# Write the core clock's and tck's arrivals at both corners for the ECO stage
if {[info script] eq $::argv0} {
  set path [lindex $::argv 0]
  set channel [open $path w]
  foreach clock {clk tck} {
    foreach corner {ss ff} {
      puts $channel [list $clock $corner [dict get $port_arrival $clock $corner]]
    }
    puts "flat_reference: $clock at [dict get $port_arrival $clock ss] ps at ss and [dict get $port_arrival $clock ff] ps at ff"
  }
  close $channel
  puts "flat_reference: written to $path"
}
