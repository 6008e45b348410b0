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
    } elseif {[string trim $line] ne ""} {
      puts "design_figures: FAIL, unread line in $path: $line"
      exit 1
    }
  }
  close $channel
}
proc figure {part name} {
  if {![dict exists $::figures $part $name]} {
    puts "design_figures: FAIL, no $name in $::folder/$part.txt"
    exit 1
  }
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

# Functional and spare cells of each level and of the block
# The block is every engine and the top. Spare cells stay out of the size
# target and the register counts.
set engine_cells [figure engine functional_cells]
set top_cells [figure top functional_cells]
set engine_spares [figure engine spare_cells]
set top_spares [figure top spare_cells]
set all_cells [expr {$engines * $engine_cells + $top_cells}]
set all_spares [expr {$engines * $engine_spares + $top_spares}]
puts [format "design_figures: %-24s %10s %8s %10s %10s" "cells" functional spare total registers]
foreach {name functional spare registers} [list \
    "engine" $engine_cells $engine_spares [figure engine registers] \
    "top" $top_cells $top_spares [figure top registers] \
    "block, $engines engines and top" $all_cells $all_spares \
    [expr {$engines * [figure engine registers] + [figure top registers]}]] {
  puts [format "design_figures: %-24s %10d %8d %10d %10d" $name $functional $spare [expr {$functional + $spare}] $registers]
}

# SLVT share at each level and in total
# The share is taken of the functional cells and of all placed cells, and
# the larger one is judged, so that LVT spares cannot dilute it.
set engine_slvt [figure engine slvt_cells]
set top_slvt [figure top slvt_cells]
set all_slvt [expr {$engines * $engine_slvt + $top_slvt}]
set all_spare_slvt [expr {$engines * [figure engine spare_slvt_cells] + [figure top spare_slvt_cells]}]
foreach {name slvt cells spare_slvt spares} [list \
    "SLVT share, engine" $engine_slvt $engine_cells [figure engine spare_slvt_cells] $engine_spares \
    "SLVT share, top" $top_slvt $top_cells [figure top spare_slvt_cells] $top_spares \
    "SLVT share, total" $all_slvt $all_cells $all_spare_slvt $all_spares] {
  set share [expr {100.0 * $slvt / $cells}]
  set placed_share [expr {100.0 * ($slvt + $spare_slvt) / ($cells + $spares)}]
  result [expr {max($share, $placed_share) <= $slvt_limit}] $name \
    [format "%.1f%% (%d of %d functional cells), %.1f%% with the spares, limit %.1f%%" \
      $share $slvt $cells $placed_share $slvt_limit]
}

# Scan chain balance and chain flops at each level
# Every functional scan flop must stand on exactly one chain and no spare
# flop on any. A top chain also counts the flops of its engine segment.
set chain_flops {}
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
  dict set chain_flops $level [::tcl::mathop::+ {*}$lengths]
}
if {[dict exists $chain_flops jpe_engine]} {
  set on_chains [dict get $chain_flops jpe_engine]
  set flops [figure engine scan_flops]
  result [expr {$on_chains == $flops}] "chain flops, jpe_engine" \
    [format "%d on the chains, %d scan flops in the database, %d spare flops" $on_chains $flops [figure engine spare_flops]]
  if {[dict exists $chain_flops jpe_top]} {
    set on_chains [expr {[dict get $chain_flops jpe_top] - $engines * [dict get $chain_flops jpe_engine]}]
    set flops [figure top scan_flops]
    result [expr {$on_chains == $flops}] "chain flops, jpe_top" \
      [format "%d on the chains besides the engines', %d scan flops in the database, %d spare flops" \
        $on_chains $flops [figure top spare_flops]]
  }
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

# Functional cells of all levels against 320,000
# The engine count must be the one in 5 to 8 whose total comes nearest.
set nearest $engines
foreach count {5 6 7 8} {
  set gap [expr {abs($count * $engine_cells + $top_cells - 320000)}]
  if {$gap < abs($nearest * $engine_cells + $top_cells - 320000)} {
    set nearest $count
  }
}
result [expr {$nearest == $engines}] "functional cells" \
  [format "%d = %d x %d + %d, %+.1f%% from 320,000; %d engines would come nearest; %d spare cells besides; %d SRAMs" \
    $all_cells $engines $engine_cells $top_cells [expr {100.0 * ($all_cells - 320000) / 320000}] $nearest \
    $all_spares [expr {$engines * [figure engine macros]}]]

puts "FIGURE functional_cells $all_cells"
puts "FIGURE spare_cells $all_spares"
puts "FIGURE placed_cells [expr {$all_cells + $all_spares}]"
puts [format "FIGURE slvt_share_pct %.2f" [expr {100.0 * $all_slvt / $all_cells}]]
if {$failures > 0} {
  puts "design_figures: FAIL, $failures targets missed"
  exit 1
}
puts "design_figures: PASS"
