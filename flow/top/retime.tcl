# Top level timing on the ECO'd engine views

set out $::env(OUT)
read_db $out/7_eco.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
source flow/common/scan_trace.tcl
source flow/top/test_mode.tcl

# Time the start's own wires against the new engine views
read_spef -corner ss $out/7_eco_ss.spef
read_spef -corner ff $out/7_eco_ff.spef
read_spef -corner shift_ss $out/7_eco_ss.spef
read_spef -corner shift_ff $out/7_eco_ff.spef
stage_summary $out 8_final
test_summary $out 8_final

# Stop on a miss, which needs a top ECO stage of its own
set misses {}
foreach {kind scene} {max ss min ss min ff} {
  set slack [sta::worst_slack -$kind -scene $scene]
  if {$slack < 0} {
    lappend misses [format "%s %s %.1f ps" $kind $scene $slack]
  }
}
foreach scene [test_scenes] {
  set slack [sta::worst_slack -min -scene $scene]
  if {$slack < 0} {
    lappend misses [format "min %s %.1f ps" $scene $slack]
  }
}
if {[llength $misses] > 0} {
  error "retime: the top misses on the new engine views: [join $misses {, }]"
}
puts "retime: the top meets setup and hold on the new engine views"

# Write the hand-off layout, unchanged but for the engine it holds
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out/8_final.v
file copy -force $out/7_eco_ss.spef $out/8_final_ss.spef
file copy -force $out/7_eco_ff.spef $out/8_final_ff.spef
puts "retime: wrote $out/8_final.odb, .def, .v and the start's parasitics"

# Write the chain definition with the new engine chains
set block [ord::get_db_block]
set lengths [scan_write_chains $block $out/8_final_scan_chains.txt [scan_read_lengths $::env(ENGINE_CHAINS)] \
  "Scan chains of jpe_top, written by flow/top/retime.tcl from the final database"]
puts "retime: chain lengths [lsort -integer -unique $lengths]"
