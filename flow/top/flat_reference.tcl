# Clock arrival at the ports

# Edge of each clock at the ports, in ps after its source edge, by corner
set port_arrival {
  clk      {ss 470 ff 290}
  hclk     {ss 265 ff 165}
  tck      {ss 265 ff 160}
  scan_clk {ss 415 ff 255}
}

# Write the core clock's arrival at the slow corner for the ECO stage
if {[info script] eq $::argv0} {
  set path [lindex $::argv 0]
  set channel [open $path w]
  puts $channel [list clk ss [dict get $port_arrival clk ss]]
  close $channel
  puts "flat_reference: clk at [dict get $port_arrival clk ss] ps at ss, in $path"
}
