# Clock arrival at the ports

# Edge of each clock at the ports, in ps after its source edge, by corner
set port_arrival {
  clk      {ss 520 ff 320}
  hclk     {ss 185 ff 115}
  tck      {ss 175 ff 105}
  scan_clk {ss 470 ff 290}
}

# Write the core clock's arrival at the slow corner for the ECO stage
if {[info script] eq $::argv0} {
  set path [lindex $::argv 0]
  set channel [open $path w]
  puts $channel [list clk ss [dict get $port_arrival clk ss]]
  close $channel
  puts "flat_reference: clk at [dict get $port_arrival clk ss] ps at ss, in $path"
}
