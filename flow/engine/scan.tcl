# Engine scan flop swap

set out $::env(OUT)
read_db $out/2_grid.odb

# Swap the flops for scan flops
source flow/common/scan_swap.tcl

# Fail on any register left out of the chains
# The engine has no asynchronous reset, so every register must have a twin.
if {[llength $scan_kept] > 0} {
  foreach entry $scan_kept {
    puts "scan: no scan twin for $entry"
  }
  error "scan: [llength $scan_kept] registers have no scan twin"
}

write_db $out/3_scan.odb
puts "scan: wrote $out/3_scan.odb"
