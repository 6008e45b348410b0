# Engine clock tree

set out $::env(OUT)
read_db $out/4_place.odb
source flow/common/corners.tcl
source flow/common/constraints.tcl
source flow/common/summary.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
set before [design_cells]

# Build one tree for the registers and the clock gates
# The nine gates stand beside their macros, so each gated net is short.
# Skew is bounded to keep the port registers near the mean arrival that
# the port budgets count from.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30

# Buffer each gated macro clock
# The tree builder leaves a gated net with a single sink unbuffered, and
# sign-off wants every clock pin driven from a built tree.
set gated 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set net [get_nets -of_objects [get_pins $name/GCLK]]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 10} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] \
    -buffer_name macro_clkbuf_$label -net_name macro_clk_$label
  incr gated
}
puts "cts: buffered $gated gated macro clocks"
detailed_placement
set clock_cells [expr {[design_cells] - $before}]
puts "cts: $clock_cells clock cells added"

# Time the ports against the built tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/5_cts_skew.txt
stage_summary $out 5_cts_tree

# Repair setup at the slow corner, then hold at both corners
# The macro inputs need 50 ps of hold, and the small margin covers the
# few picoseconds that flat timing finds on top of the block's own.
set before [design_cells]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
set repair_cells [expr {[design_cells] - $before}]
puts "cts: $repair_cells cells added by repair"

# Report both corners
estimate_parasitics -placement
stage_summary $out 5_cts [list clock_cells $clock_cells repair_cells $repair_cells]

write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
