# Top level placement

set out $::env(OUT)
read_db $out/3_grid.odb
source flow/common/timing.tcl
source flow/common/constraints.tcl

# Keep top signals on M1 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Find the engines by their master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_engine"} {
    lappend engines [$inst getBBox]
  }
}

# Keep logic out of the plain channels.
# Each channel carries the pins of the engines beside it, and global
# routing overflows there once the placer fills it with flops, so soft
# blockages send the logic to the spines.
set channels 0
foreach first $engines {
  foreach second $engines {
    set gap_x [expr {([$second xMin] - [$first xMax]) / double($dbu)}]
    set gap_y [expr {([$second yMin] - [$first yMax]) / double($dbu)}]
    if {$gap_x > 0 && $gap_x <= 12.0 && [$second yMin] == [$first yMin]} {
      create_blockage -soft -region [list [expr {[$first xMax] / double($dbu)}] [expr {[$first yMin] / double($dbu)}] \
        [expr {[$second xMin] / double($dbu)}] [expr {[$first yMax] / double($dbu)}]]
      incr channels
    }
    if {$gap_y > 0 && $gap_y <= 12.0 && [$second xMin] == [$first xMin]} {
      create_blockage -soft -region [list [expr {[$first xMin] / double($dbu)}] [expr {[$first yMax] / double($dbu)}] \
        [expr {[$first xMax] / double($dbu)}] [expr {[$second yMin] / double($dbu)}]]
      incr channels
    }
  }
}
puts "place: soft blockages over $channels channel sections"

# Place the cells in the spines
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup ahead of the clock tree.
# Dispatch's engine select enables every trunk flop of the broadcast, and
# placement alone leaves that fanout short of the core period.
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/4_place_hold.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Measure the L from its outline
set outline [$block getDieAreaPolygon]
set points [$outline getPoints]
set outline_area 0.0
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $this x0 y0
  lassign $next x1 y1
  set outline_area [expr {$outline_area + (double($x0) * $y1 - double($x1) * $y0) / 2}]
}
set outline_area [expr {abs($outline_area) / $dbu / $dbu}]

# Count top cells, flavours, engines and rows
set cells 0
set slvt 0
set cell_area 0.0
set engine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set engine_area [expr {$engine_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Write the summary
set summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nengine_area_um2 %.1f\noutline_area_um2 %.1f\nrow_area_um2 %.1f\nrow_utilization_pct %.1f\noutline_utilization_pct %.1f\n" \
  $wns $tns $hold $cells [expr {100.0 * $slvt / $cells}] $cell_area $engine_area $outline_area $row_area \
  [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area + $engine_area) / $outline_area}]]
puts "place: summary"
puts $summary
set channel [open $out/4_place_summary.txt w]
puts -nonewline $channel $summary
close $channel

write_db $out/4_place.odb
write_def $out/4_place.def
puts "place: wrote $out/4_place.odb and $out/4_place.def"
