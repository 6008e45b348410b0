# Top level clock tree

set out $::env(OUT)
read_db $out/4_place.odb
source flow/common/corners.tcl
source flow/common/constraints.tcl
source flow/common/summary.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
set before [design_cells]

# Build the core, fabric and TAP trees.
# The core tree reaches from the inner corner to both ends of the L. Each
# engine's clock pin counts with the insertion delay that its timing view
# gives, so the tree starts the engines early by that much.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30
detailed_placement
set clock_cells [expr {[design_cells] - $before}]
puts "cts: $clock_cells clock cells added"

# Time the ports against the built tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/5_cts_skew.txt
report_clock_latency -include_internal_latency > $out/5_cts_latency.txt
stage_summary $out 5_cts_tree [list clock_cells $clock_cells]

# Repair setup at the slow corner, then hold at both corners.
# The hold margin covers the few picoseconds that flat timing finds at
# the engine pins beyond what the engine's views give.
set before [design_cells]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
set repair_cells [expr {[design_cells] - $before}]
puts "cts: $repair_cells cells added by repair"

# Report both corners
estimate_parasitics -placement
stage_summary $out 5_cts [list clock_cells $clock_cells repair_cells $repair_cells]

write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
