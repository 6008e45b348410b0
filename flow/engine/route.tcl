# Engine detailed route

set out $::env(OUT)
read_db $out/6_groute.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# Route on the tracks
# M1 holds only the cell pins and rails, so routing starts on M2.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $out/7_route_drc.rpt \
  -verbose 1

# Count the violations that the router left
source flow/common/router_report.tcl
set violations [router_violations $out/7_route_drc.rpt]
puts "route: $violations router violations"

# Check antennas
# The kit's LEF has no antenna rules, so this must find nothing.
set antennas [check_antennas -report_file $out/7_route_antenna.rpt]
puts "route: $antennas antenna violations"

set channel [open $out/7_route_summary.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel

write_db $out/7_route.odb
puts "route: wrote $out/7_route.odb"
