# Engine placement

set out $::env(OUT)
read_db $out/3_scan.odb
source flow/common/timing.tcl
source flow/common/constraints.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Set the target density from the area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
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
set cells 0
set slvt 0
set taps 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set utilization [expr {100 * ($placed_area + $macro_area) / $core_area}]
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
