# Top level detailed route

set out $::env(OUT)
read_db $out/6_1_groute.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Route only a placement that nearly meets setup.
# Detailed routing takes most of the flow's time. Setup on ASAP7 comes
# out 20 to 45 ps better once the routed wires are extracted than on the
# global routes, so a miss of more than a tenth of the period there is
# mended first.
estimate_parasitics -global_routing
set wns [sta::worst_slack -max -corner ss]
if {$wns < -71.4} {
  error [format "route: setup misses by %.1f ps at global route, more than 71.4 ps" [expr {-$wns}]]
}

# Route on the tracks.
# M1 holds only the cell pins and rails, and M8 and M9 only the supply.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $out/6_2_route_drc.rpt \
  -verbose 1

# Count the violations that the router left
source flow/common/router_report.tcl
set violations [router_violations $out/6_2_route_drc.rpt]
puts "route: $violations router violations"

# Check antennas
# The kit's LEF has no antenna rules, so this must find nothing.
set antennas [check_antennas -report_file $out/6_2_route_antenna.rpt]
puts "route: $antennas antenna violations"

set channel [open $out/6_2_route_summary.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel

write_db $out/6_2_route.odb
puts "route: wrote $out/6_2_route.odb"
