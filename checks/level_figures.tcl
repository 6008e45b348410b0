# Figures of one level's database

set design $::env(DESIGN)
set output $::env(FIGURES)
puts "level_figures: reading $design"
read_db $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set figures {}

# Count cells by kind, leaving out taps, fill and decaps
# Spare cells (spare_*) are counted apart from the functional cells, and
# their flops stay out of the register and scan flop counts.
set cells 0
set spare_cells 0
set slvt 0
set spare_slvt 0
set cell_area 0.0
set spare_area 0.0
set registers 0
set scan_flops 0
set spare_flops 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* $master_name]} {
    continue
  }
  set register [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master_name]
  set slvt_cell [string match *_SL $master_name]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    incr spare_slvt $slvt_cell
    incr spare_flops $register
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  incr slvt $slvt_cell
  incr registers $register
  if {[string match SDF* $master_name]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set placed_area [expr {$cell_area + $spare_area + $macro_area}]
dict set figures functional_cells $cells
dict set figures spare_cells $spare_cells
dict set figures placed_cells [expr {$cells + $spare_cells}]
dict set figures slvt_cells $slvt
dict set figures spare_slvt_cells $spare_slvt
dict set figures registers $registers
dict set figures scan_flops $scan_flops
dict set figures spare_flops $spare_flops
dict set figures macros $macros
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures spare_area_um2 [format %.1f $spare_area]
dict set figures macro_area_um2 [format %.1f $macro_area]
dict set figures core_area_um2 [format %.1f $core_area]
dict set figures utilization_pct [format %.2f [expr {100 * $placed_area / $core_area}]]

# Measure the outline as a polygon and as its bounding box
# A rectangle comes back closed, with its first corner repeated at the end.
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set twice_area 0.0
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $this x0 y0
  lassign $next x1 y1
  set twice_area [expr {$twice_area + double($x0) * $y1 - double($x1) * $y0}]
}
set die [$block getDieArea]
dict set figures outline_vertices [llength $points]
dict set figures outline_area_um2 [format %.1f [expr {abs($twice_area) / 2 / $dbu / $dbu}]]
dict set figures outline_box_area_um2 [format %.1f [expr {[$die dx] * [$die dy] / $dbu / $dbu}]]

# Tell a scan input from a functional one
# Scan data enter flops on SI, lockup latches on D, engines on scan_in and
# leave the level on its scan_out ports. A spare flop's SI is tied low and
# is no scan input.
proc scan_sink {iterm} {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match scan_in* $pin]
  }
  return [expr {$pin eq "SI" || ([string match DLL* [$master getName]] && $pin eq "D")}]
}

# Add up wire length, routed where the level is routed and else as the
# half-perimeter of each net's pins
# A net that also feeds functional inputs counts toward stitching only
# with the share of its length that its scan inputs add to the
# half-perimeter.
proc half_perimeter {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set total_length 0.0
set stitch_length 0.0
set scan_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set all_points {}
  set functional_points {}
  set scan_inputs 0
  set functional_inputs 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend all_points [list $x $y]
    if {[$iterm isInputSignal] && [scan_sink $iterm]} {
      incr scan_inputs
    } else {
      lappend functional_points [list $x $y]
      if {[$iterm isInputSignal]} {
        incr functional_inputs
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend all_points $point
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      incr scan_inputs
    } else {
      lappend functional_points $point
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr functional_inputs
      }
    }
  }
  set hpwl [half_perimeter $all_points]
  set length $hpwl
  if {$routed} {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength])}]
  }
  set total_length [expr {$total_length + $length}]
  if {$scan_inputs == 0} {
    continue
  }
  incr scan_nets
  if {$functional_inputs == 0} {
    set stitch_length [expr {$stitch_length + $length}]
  } elseif {$hpwl > 0} {
    set added [expr {$hpwl - [half_perimeter $functional_points]}]
    set stitch_length [expr {$stitch_length + $length * $added / $hpwl}]
  }
}
dict set figures routed $routed
dict set figures scan_nets $scan_nets
dict set figures wire_length_um [format %.1f [expr {$total_length / $dbu}]]
dict set figures stitch_length_um [format %.1f [expr {$stitch_length / $dbu}]]

# Write the figures, one name and value a line
set channel [open $output w]
dict for {name value} $figures {
  puts $channel "$name $value"
  puts "level_figures: $name $value"
}
close $channel
puts "level_figures: wrote $output"
