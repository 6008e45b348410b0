# Top level scan flop swap

set out $::env(OUT)
read_db $out/3_grid.odb
source flow/top/clock_domain.tcl
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Swap each core and fabric DFFHQN for the SDFH of the same drive and flavour.
# The TAP runs on tck, which scan_clk never replaces, so its registers and
# the tck side of the BIST crossing stay plain flops off the chains. So do
# the registers with an asynchronous reset, which have no scan twin.
set swapped [dict create core 0 fabric 0]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  set domain [clock_domain $inst]
  set twin [scan_twin $master]
  if {$twin eq "" || $domain ni {core fabric}} {
    dict incr kept "$domain $master"
    continue
  }
  scan_swap $block $inst $twin $scan_enable
  dict incr swapped $domain
}
global_connect

# Report the swap and every register left off the chains
puts "scan: swapped [dict get $swapped core] core and [dict get $swapped fabric] fabric flops"
foreach {key count} $kept {
  puts "scan: kept $count registers ($key)"
}
foreach {key count} $kept {
  if {[lindex $key 0] in {core fabric} && ![string match DFFASRHQN* [lindex $key 1]]} {
    error "scan: $count $key registers on a scanned clock have no scan twin"
  }
}

write_db $out/3_scan.odb
puts "scan: wrote $out/3_scan.odb"
