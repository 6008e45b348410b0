# Top level scan chains of the routed layout

read_db $::env(LAYOUT).odb
source flow/common/scan_trace.tcl

# Trace every chain from its scan_in port, with the engines' own chains
set block [ord::get_db_block]
set lengths [scan_write_chains $block $::env(OUTPUT) [scan_read_lengths $::env(ENGINE_CHAINS)] \
  "Scan chains of jpe_top, traced by flow/handoff/scan_chains.tcl on the routed layout"]
puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts "scan: wrote $::env(OUTPUT)"
