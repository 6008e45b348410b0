# Top level fill and final database

set out $::env(OUT)
read_db $out/6_2_route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
source flow/common/scan_trace.tcl
source flow/common/scan_wire.tcl
source flow/top/test_mode.tcl

# Fill every gap in the rows.
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist.
# They are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out/6_final.v
puts "final: wrote $out/6_final.odb, $out/6_final.def and $out/6_final.v"

# Write the chain definition of the final netlist
set block [ord::get_db_block]
set lengths [scan_write_chains $block $out/jpe_top_scan_chains.txt [scan_read_lengths $::env(ENGINE_CHAINS)] \
  "Scan chains of jpe_top, written by flow/top/final.tcl from the final database"]
puts "final: chain lengths [lsort -integer -unique $lengths]"

# Measure the wire of the scan chains against all signal wire
lassign [scan_wire_share $block] scan_wire all_wire scan_share
set dbu [$block getDbUnitsPerMicron]
puts [format "final: scan stitching %.0f um of %.0f um signal wire, %.2f%%" \
  [expr {$scan_wire / double($dbu)}] [expr {$all_wire / double($dbu)}] $scan_share]

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
stage_summary $out 6_final [list scan_wire_pct [format %.2f $scan_share]]
test_summary $out 6_final
