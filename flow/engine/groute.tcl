# Engine global route

set out $::env(OUT)
read_db $out/5_cts.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Route on the gcell grid
# The router stops with an error while overflow remains, so a finished
# stage has none.
global_route -congestion_report_file $out/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary $out 6_groute_first

# Repair timing on the routed wires, then route the changed nets again
set before [design_cells]
repair_design
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 6
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_groute_congestion_repair.rpt
set repair_cells [expr {[design_cells] - $before}]
puts "groute: $repair_cells cells added by repair"

# Report both corners on the final routes
estimate_parasitics -global_routing
check_placement -verbose
stage_summary $out 6_groute [list repair_cells $repair_cells]

write_db $out/6_groute.odb
puts "groute: wrote $out/6_groute.odb"
