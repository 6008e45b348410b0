# Engine placement

set out $::env(OUT)
read_db $out/3_spares.odb
source flow/common/timing.tcl
source flow/common/constraints.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Set the target density from the area after the scan swap
source flow/common/summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set census [cell_census]
set cell_area [dict get $census cell_area]
set macro_area [dict get $census macro_area]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_share [expr {$cell_area / ($core_area - $macro_area)}]
set density [expr {min(0.90, $free_share + 0.10)}]
puts [format "place: cells fill %.1f%% of the area beside the macros, density %.2f" \
  [expr {100 * $free_share}] $density]

# Spread the cells, weighting nets on late paths
global_placement -timing_driven -density $density

# Stitch the chains by place, then buffer the ports
source flow/engine/stitch.tcl
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/4_place_hold.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Count cells, flavours and utilization
set census [cell_census]
dict with census {}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set summary [format "wns_ps %.1f\ntns_ps %.1f\ncells %d\ntaps %d\nslvt_cells %d\nslvt_pct %.1f\nutilization_pct %.1f\ncore_um2 %.1f\n" \
  $wns $tns $cells $taps $slvt [expr {100.0 * $slvt / $cells}] $utilization $core_area]
puts "place: summary"
puts $summary
set channel [open $out/4_place_summary.txt w]
puts -nonewline $channel $summary
close $channel

write_db $out/4_place.odb
write_def $out/4_place.def
puts "place: wrote $out/4_place.odb and $out/4_place.def"
