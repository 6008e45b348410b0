# Top level global route estimate

set out $::env(OUT)
read_db $out/4_place.odb
source flow/common/timing.tcl
source flow/common/constraints.tcl
source flow/top/congestion.tcl

# Route on M2 to M7, with M8 and M9 left to the supply
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Route and report the overflow.
# The run goes on past overflow so that the report and the map show where
# it lies.
global_route -allow_congestion -congestion_report_file $out/4_congestion.rpt -verbose

# Draw the congestion map
lassign [write_congestion $out/4_congestion_map.txt 4] overflow short
exec python3 flow/common/heat_map.py $out/4_congestion_map.txt $out/jpe_top_congestion_placed.png

# Time on the global routes
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "route estimate: overflow %d tracks, %d beyond the real tracks, wns_ps %.1f tns_ps %.1f" $overflow $short $wns $tns]
