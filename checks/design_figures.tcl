# Floorplan, Vt, scan and size targets across the levels

# Reads the figures that level_figures.tcl wrote for the engine's floorplan,
# the engine and the top, and the chain tables of both levels.
set folder [lindex $argv 0]
set chain_folder [lindex $argv 1]
set slvt_limit [expr {[llength $argv] > 2 ? [lindex $argv 2] : 25.0}]
set failures 0

proc result {passed name text} {
  global failures
  puts [format "design_figures: %-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Read the figures of each database
foreach part {engine_floorplan engine top} {
  set path $folder/$part.txt
  if {![file exists $path]} {
    puts "design_figures: FAIL, no figures in $path"
    exit 1
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\w+) (\S+)$} $line -> name value]} {
      dict set figures $part $name $value
    }
  }
  close $channel
}
proc figure {part name} {
  dict get $::figures $part $name
}

# Read the engine count from the package
set channel [open rtl/jpe_pkg.sv]
set found [regexp {NUM_ENGINES\s*=\s*(\d+)} [read $channel] -> engines]
close $channel
if {!$found} {
  puts "design_figures: FAIL, no NUM_ENGINES in rtl/jpe_pkg.sv"
  exit 1
}
puts "design_figures: $engines engines"

# Engine utilization
# The starting figure is held on the floorplan database within one point
# of 62%, and the figure after layout is shown beside it.
set start [figure engine_floorplan utilization_pct]
result [expr {abs($start - 62.0) <= 1.0}] "engine utilization" \
  [format "%.1f%% at the floorplan, target 62%% within 1 point; %.1f%% in the latest database" $start [figure engine utilization_pct]]

# Outline of the top, as an L
# The polygon's own area counts, not its bounding box, and the outline must
# have the six corners of an L.
set box_area [figure top outline_box_area_um2]
set area [figure top outline_area_um2]
set corners [figure top outline_vertices]
result [expr {$corners == 6 && $area < $box_area}] "L outline area" \
  [format "%.0f um2 in %d corners, bounding box %.0f um2" $area $corners $box_area]

# SLVT share at each level and in total
set engine_cells [figure engine cells]
set top_cells [figure top cells]
set engine_slvt [figure engine slvt_cells]
set top_slvt [figure top slvt_cells]
set all_cells [expr {$engines * $engine_cells + $top_cells}]
set all_slvt [expr {$engines * $engine_slvt + $top_slvt}]
foreach {name slvt cells} [list "SLVT share, engine" $engine_slvt $engine_cells "SLVT share, top" $top_slvt $top_cells "SLVT share, total" $all_slvt $all_cells] {
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $slvt_limit}] $name [format "%.1f%% (%d of %d cells), limit %.1f%%" $share $slvt $cells $slvt_limit]
}

# Scan chain balance at each level
foreach level {jpe_engine jpe_top} {
  set path $chain_folder/$level.hex
  if {![file exists $path]} {
    result 0 "scan balance, $level" "no chain table $path"
    continue
  }
  set channel [open $path]
  set lengths [lmap word [split [string trim [read $channel]] "\n"] {expr {[scan $word %x] >> 1}}]
  close $channel
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  result [expr {$spread <= 2.0}] "scan balance, $level" \
    [format "%d chains of %d to %d flops, shortest %.2f%% under the longest, limit 2%%" [llength $lengths] $shortest $longest $spread]
}

# Stitching share of the wire length
# A level that is not routed yet is judged on the half-perimeter of its
# placed pins, which the figure says.
foreach {name part} {"stitching, engine" engine "stitching, top" top} {
  set share [expr {100.0 * [figure $part stitch_length_um] / [figure $part wire_length_um]}]
  set basis [expr {[figure $part routed] ? "routed" : "placement estimate"}]
  result [expr {$share < 6.0}] $name \
    [format "%.2f%% (%.0f of %.0f um, %s), limit 6%%" $share [figure $part stitch_length_um] [figure $part wire_length_um] $basis]
}
set stitch [expr {$engines * [figure engine stitch_length_um] + [figure top stitch_length_um]}]
set wire [expr {$engines * [figure engine wire_length_um] + [figure top wire_length_um]}]
result [expr {100.0 * $stitch / $wire < 6.0}] "stitching, all levels" [format "%.2f%% of %.0f um, limit 6%%" [expr {100.0 * $stitch / $wire}] $wire]

# Cells of all levels against 320,000
# The engine count must be the one in 5 to 8 whose total comes nearest.
set nearest $engines
foreach count {5 6 7 8} {
  set gap [expr {abs($count * $engine_cells + $top_cells - 320000)}]
  if {$gap < abs($nearest * $engine_cells + $top_cells - 320000)} {
    set nearest $count
  }
}
result [expr {$nearest == $engines}] "cells of all levels" \
  [format "%d = %d x %d + %d, %+.1f%% from 320,000; %d engines would come nearest; %d SRAMs" \
    $all_cells $engines $engine_cells $top_cells [expr {100.0 * ($all_cells - 320000) / 320000}] $nearest \
    [expr {$engines * [figure engine macros]}]]

puts "FIGURE all_levels_cells $all_cells"
puts [format "FIGURE slvt_share_pct %.2f" [expr {100.0 * $all_slvt / $all_cells}]]
if {$failures > 0} {
  puts "design_figures: FAIL, $failures targets missed"
  exit 1
}
puts "design_figures: PASS"
