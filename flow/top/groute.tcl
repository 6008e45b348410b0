# Top level global route

set out $::env(OUT)
read_db $out/5_cts.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
source flow/top/test_mode.tcl
source flow/top/congestion.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Keep a fifth of each layer for the detailed router
set_global_routing_layer_adjustment M2-M7 0.2

# Space the held engine inputs on M7.
# Each held input net of the outer south-row engines runs 186 um over a
# middle-row engine, where no buffer can stand. Beside neighbours at the
# least spacing, coupling was 44.0 of the 54.2 fF of engine 7's in_last
# in sign-off's extraction, and its slew 0.3165 ns against 0.3199 ns
# (layout K). Three times the spacing (0.096 um, two tracks a net) cuts
# the coupling to about a third.
create_ndr -name held_input -spacing {M7 0.096}
set held_inputs 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "jpe_engine"} {
      assign_ndr -ndr held_input -net [$net getName]
      incr held_inputs
      break
    }
  }
}
puts "groute: $held_inputs held engine inputs spaced on M7"

# Route on the gcell grid.
# Overflow is accepted here only so that the map shows where it lies.
# The stage fails where a gcell edge needs more than its real tracks. A
# few tracks over the fifth held back for the detailed router are
# reported, and the detailed route judges them.
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $out/6_1_congestion.rpt -verbose
lassign [write_congestion $out/6_1_congestion_map.txt 4] overflow short
exec python3 flow/common/heat_map.py $out/6_1_congestion_map.txt $out/jpe_top_congestion.png
if {$short > 0} {
  error "groute: $short tracks beyond the real tracks, see $out/6_1_congestion.rpt and $out/jpe_top_congestion.png"
}
estimate_parasitics -global_routing
stage_summary $out 6_1_groute_first
test_summary $out 6_1_groute_first

# Repair setup and then hold on the routed wires, in both modes, then
# route the changed nets again.
# Slew, load and fanout were repaired at placement and setup after the
# tree, on placement estimates. The global routes read setup 20 to 40 ps
# worse than those estimates (layout J: -33.0 ps here against -0.0 ps
# after the tree), on wide selects such as the output stage's phase and
# the collect read pointers, and without a setup repair here the routed
# top missed by 18 to 22 ps before the ECO stage. The repair changes a few
# cells a step, each step timed (the tool's settings are in the setup
# repair hook). A design repair is left out: it also buffers every net
# into or over an engine against crosstalk, which no limit asks for
# (10,000 buffers).
source $::env(SETUP_REPAIR)
set before [design_cells]
repair_setup_global 0
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_1_congestion_repair.rpt
set repair_cells [expr {[design_cells] - $before}]
puts "groute: $repair_cells cells added by repair"
lassign [write_congestion $out/6_1_congestion_map.txt 4] overflow short
exec python3 flow/common/heat_map.py $out/6_1_congestion_map.txt $out/jpe_top_congestion.png
if {$short > 0} {
  error "groute: $short tracks beyond the real tracks after repair"
}

# Report both corners on the final routes
estimate_parasitics -global_routing
check_placement -verbose
stage_summary $out 6_1_groute [list repair_cells $repair_cells overflow_tracks $overflow overflow_real_tracks $short]
test_summary $out 6_1_groute

write_db $out/6_1_groute.odb
puts "groute: wrote $out/6_1_groute.odb"
