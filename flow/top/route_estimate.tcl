# Top level global route estimate

set out $::env(OUT)
read_db $out/4_place.odb
source flow/common/timing.tcl
source flow/common/constraints.tcl

# Route on M2 to M7, with M8 and M9 left to the supply
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Route and report the overflow.
# The run goes on past overflow so that the report shows where it lies.
global_route -allow_congestion -congestion_report_file $out/5_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "route estimate: wns_ps %.1f tns_ps %.1f" $wns $tns]

write_db $out/5_route_estimate.odb
