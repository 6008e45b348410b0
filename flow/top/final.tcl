# Top level fill and final database

set out $::env(OUT)
read_db $out/6_2_route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
source flow/common/scan_trace.tcl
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

# Measure the wire of the scan chains against all signal wire.
# A net that serves the chains alone counts whole. Where a flop's output
# also feeds logic, the hop to the next scan input counts as the distance
# between the two pins.
proc scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  expr {$pin eq "SI" || [string match scan_in* $pin] || [string match DLL* [[[$iterm getInst] getMaster] getName]]}
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set scan_wire 0
set all_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set length [[$net getWire] getLength]
  incr all_wire $length
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set scan_loads [lmap iterm $loads {expr {[scan_load $iterm] ? $iterm : [continue]}}]
  if {[llength $scan_loads] == 0} continue
  if {[llength $scan_loads] == [llength $loads] && [llength [$net getBTerms]] + [llength $loads] <= 2} {
    incr scan_wire $length
    continue
  }
  set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $driver] != 1} continue
  lassign [pin_centre [lindex $driver 0]] x0 y0
  foreach iterm $scan_loads {
    lassign [pin_centre $iterm] x1 y1
    incr scan_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set scan_share [expr {100.0 * $scan_wire / $all_wire}]
puts [format "final: scan stitching %.0f um of %.0f um signal wire, %.2f%%" \
  [expr {$scan_wire / double($dbu)}] [expr {$all_wire / double($dbu)}] $scan_share]

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
stage_summary $out 6_final [list scan_wire_pct [format %.2f $scan_share]]
test_summary $out 6_final
