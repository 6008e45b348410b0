# Engine scan flop swap

set out $::env(OUT)
read_db $out/2_grid.odb
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Swap each DFFHQN for its scan twin.
# The engine has no asynchronous reset, so every register must have a twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  set twin [scan_twin $master]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  scan_swap $block $inst $twin $scan_enable
  incr swapped
}
global_connect
puts "scan: swapped $swapped flops, [llength $kept] registers without a scan twin"

# Fail on any register left out of the chains
if {[llength $kept] > 0} {
  foreach entry $kept {
    puts "scan: no scan twin for $entry"
  }
  error "scan: [llength $kept] registers have no scan twin"
}

write_db $out/3_scan.odb
puts "scan: wrote $out/3_scan.odb"
