# Floorplan and scan targets

set level $::env(LEVEL)
set design $::env(DESIGN)
puts "targets: $level level, $design"

# Read the design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one result and count misses
proc result {passed name text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Tell whether a point lies inside the die outline
proc inside_die {x y} {
  set inside 0
  set points [[$::block getDieAreaPolygon] getPoints]
  foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < ($x1 - $x0) * ($y - $y0) / double($y1 - $y0) + $x0} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Find the edge that a set of pin boxes lies along
proc pin_edge {boxes outline} {
  lassign $outline left bottom right top
  set sum_x 0.0
  set sum_y 0.0
  foreach box $boxes {
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $boxes]}]
  set y [expr {$sum_y / [llength $boxes]}]
  set gaps [list W [expr {$x - $left}] E [expr {$right - $x}] S [expr {$y - $bottom}] N [expr {$top - $y}]]
  set edge W
  foreach {name gap} $gaps {
    if {$gap < [dict get $gaps $edge]} {
      set edge $name
    }
  }
  return [list $edge [dict get $gaps $edge]]
}

# Tell whether the area just beyond an edge of a box is free of blocks and inside the die
proc faces_open {inst edge distance} {
  set box [$inst getBBox]
  set step [expr {round($distance * $::dbu)}]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    N {set point [list $middle_x [expr {[$box yMax] + $step}]]}
    S {set point [list $middle_x [expr {[$box yMin] - $step}]]}
    E {set point [list [expr {[$box xMax] + $step}] $middle_y]}
    W {set point [list [expr {[$box xMin] - $step}] $middle_y]}
  }
  lassign $point x y
  if {![inside_die $x $y]} {
    return 0
  }
  foreach other $::blocks {
    set other_box [$other getBBox]
    if {$x > [$other_box xMin] && $x < [$other_box xMax] && $y > [$other_box yMin] && $y < [$other_box yMax]} {
      return 0
    }
  }
  return 1
}

# Collect blocks and the outline
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "targets: [llength $blocks] blocks, die [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um"

# Check the routing layers that the flow sets
set layer_limit [dict get {top 7 engine 6} $level]
set folder [dict get {top flow/top engine flow/engine} $level]
set highest 0
set settings 0
foreach script [glob -nocomplain $folder/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers.*-signal\s+M\d+-M(\d+)} $line -> top_layer]} {
      set highest [expr {max($highest, $top_layer)}]
      incr settings
    }
  }
  close $channel
}
result [expr {$settings > 0 && $highest <= $layer_limit}] "routing settings" \
  "$settings settings in $folder, signals up to M$highest, limit M$layer_limit"

# Check the layers of pins and supply wiring
set pin_layers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layers [expr {max($pin_layers, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
result [expr {$pin_layers <= $layer_limit}] "signal pin layers" "highest M$pin_layers"
set misplaced {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level_number > $layer_limit) || ($level eq "engine" && $level_number > 6)} {
        lappend misplaced "[$net getName] on M$level_number"
      }
    }
  }
}
set supply_text [dict get {top "signals stay on M7 and below, M8 and M9 carry supply only" engine "all wiring on M6 and below"} $level]
result [expr {[llength $misplaced] == 0}] "supply layers" \
  [expr {[llength $misplaced] ? [lindex $misplaced 0] : $supply_text}]

# Check the keep-out around every block
set halo 1.9
set intrusions {}
foreach inst $blocks {
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  set keep [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [lindex $keep 0] && [$row_box xMin] < [lindex $keep 2] &&
        [$row_box yMax] > [lindex $keep 1] && [$row_box yMin] < [lindex $keep 3]} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
}
result [expr {[llength $intrusions] == 0}] "keep-outs" \
  [expr {[llength $intrusions] ? "[llength $intrusions] rows within $halo um, first [lindex $intrusions 0]" : "no row within $halo um of [llength $blocks] blocks"}]

# Check that every block is unturned and faces its pins onto open area
set turned {}
set closed {}
foreach inst $blocks {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend boxes [$iterm getBBox]
  }
  set box [$inst getBBox]
  lassign [pin_edge $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] edge
  dict set facing $inst $edge
  if {![faces_open $inst $edge 3.0]} {
    lappend closed "[$inst getName] ([$inst getOrient]) faces $edge"
  }
}
result [expr {[llength $turned] == 0}] "block orientation" \
  [expr {[llength $turned] ? "turned: [join $turned {, }]" : "[llength $blocks] blocks in R0, MX, MY or R180"}]
result [expr {[llength $closed] == 0}] "block pins face area" \
  [expr {[llength $closed] ? "blocked: [join $closed {, }]" : "every block's pins face a channel or spine"}]

if {$level eq "engine"} {

  # Check the starting utilization on a floorplan database
  set cell_area 0.0
  set macro_area 0.0
  set placed_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      if {[$inst isPlaced]} {
        incr placed_cells
      }
    }
  }
  # Take the core as the extent of rows and macros, which a DEF also gives
  set left [$die xMax]
  set bottom [$die yMax]
  set right [$die xMin]
  set top [$die yMin]
  foreach box [concat [lmap row [$block getRows] {$row getBBox}] [lmap inst $blocks {$inst getBBox}]] {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set utilization [expr {100 * ($cell_area + $macro_area) / ([microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]])}]
  if {$placed_cells == 0} {
    result [expr {abs($utilization - 62.0) <= 1.0}] "starting utilization" \
      [format "%.1f%% of the core, target 62%% within 1 point" $utilization]
  } else {
    puts [format "INFO %-22s %.1f%% after placement; the starting figure is held on the floorplan database" \
      "utilization" $utilization]
  }

  # Check that the engine's pins lie along one edge
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      dict incr edges [lindex [pin_edge [$bpin getBoxes] $outline] 0]
    }
  }
  result [expr {[dict size $edges] == 1}] "pin sides" "pins by edge: $edges"
}

if {$level eq "top"} {

  # Find the notch from the outline's inner corner
  set notch ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch [list $x $y]
    }
  }
  set north_east_free [expr {![inside_die [expr {[$die xMax] - 10}] [expr {[$die yMax] - 10}]]}]
  result [expr {$notch ne "" && $north_east_free}] "L outline" \
    [expr {$notch eq "" ? "no inner corner" : [format "inner corner at (%.3f, %.3f) um, northeast corner cut" [microns [lindex $notch 0]] [microns [lindex $notch 1]]]}]
  lassign $notch notch_x notch_y

  # Check the engine count against the sizing parameter
  set package [open rtl/jpe_pkg.sv]
  regexp {NUM_ENGINES\s*=\s*(\d+)} [read $package] -> num_engines
  close $package
  result [expr {[llength $blocks] == $num_engines}] "engine count" "[llength $blocks] placed, package sets $num_engines"

  # Measure the gaps between neighbouring engines.
  # The gap that holds the inner corner's x is the vertical spine and the
  # one that holds its y the horizontal spine, and every other is a plain
  # channel.
  set wide {}
  set spines {}
  foreach first $blocks {
    set a [$first getBBox]
    foreach second $blocks {
      set b [$second getBBox]
      if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
        set nearer 0
        foreach third $blocks {
          set c [$third getBBox]
          if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < [$a yMax] && [$c yMax] > [$a yMin]} {
            set nearer 1
          }
        }
        if {$nearer} continue
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
        if {$notch_x >= [$a xMax] - $dbu && $notch_x <= [$b xMin]} {
          dict set spines vertical $gap
        } elseif {$gap > 12.0 + 1e-6} {
          lappend wide [format "%.3f um east of %s" $gap [$first getName]]
        }
      }
      if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
        set nearer 0
        foreach third $blocks {
          set c [$third getBBox]
          if {[$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMin] < [$a xMax] && [$c xMax] > [$a xMin]} {
            set nearer 1
          }
        }
        if {$nearer} continue
        set gap [microns [expr {[$b yMin] - [$a yMax]}]]
        if {$notch_y >= [$a yMax] && $notch_y <= [$b yMin] + $dbu} {
          dict set spines horizontal $gap
        } elseif {$gap > 12.0 + 1e-6} {
          lappend wide [format "%.3f um north of %s" $gap [$first getName]]
        }
      }
    }
  }
  result [expr {[llength $wide] == 0}] "plain channels" \
    [expr {[llength $wide] ? "over 12 um: [join $wide {, }]" : "every plain channel at most 12 um"}]
  set spine_text [lmap {name width} $spines {format "%s %.3f um" $name $width}]
  set spines_ok [expr {[dict exists $spines vertical] && [dict exists $spines horizontal]}]
  if {$spines_ok} {
    set spines_ok [expr {abs([dict get $spines vertical] - 24.0) <= 1.0 && abs([dict get $spines horizontal] - 40.0) <= 1.0}]
  }
  result $spines_ok "spines" "[join $spine_text {, }]; planned 24 um and 40 um, within 1 um"

  # Check the rows that face the spines.
  # North-row engines face south onto the horizontal spine, and the rows
  # below face north.
  set wrong {}
  foreach inst $blocks {
    set expected [expr {[[$inst getBBox] yMin] >= $notch_y - $dbu ? "S" : "N"}]
    if {[dict get $facing $inst] ne $expected} {
      lappend wrong "[$inst getName] faces [dict get $facing $inst], not $expected"
    }
  }
  result [expr {[llength $wrong] == 0}] "engine pin direction" \
    [expr {[llength $wrong] ? [join $wrong {, }] : "north row faces south, the rows below face north"}]

  # Sort the ports into interfaces and find their edges
  set expected_edges {
    clk inner rst_n inner s_axis_* inner
    m_axis_* south
    scan_* west test_mode west tck west tms west tdi west tdo west trst_n west h* west
  }
  set wrong {}
  set counts {}
  set corner_distance 0.0

  # Take a pin within 0.2 um of the notch edge as on it.
  # The router counts the notch as an obstruction, so the flow stands the
  # inner edge's pins back from it by the M5 spacing to wide metal.
  set notch_reach [expr {round(0.2 * $::dbu)}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $expected_edges {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {([$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $notch_reach && [$box xMin] >= $notch_x) || ([$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $notch_reach && [$box yMin] >= $notch_y)} {
        set edge inner
        set corner_distance [expr {max($corner_distance, [microns [expr {abs([$box xMin] - $notch_x) + abs([$box yMin] - $notch_y)}]])}]
      } else {
        set edge none
      }
      dict incr counts "$edge"
      if {$edge ne $expected} {
        lappend wrong "$name on $edge, not [expr {$expected eq "" ? "any listed edge" : $expected}]"
      }
    }
  }
  result [expr {[llength $wrong] == 0}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "pins by edge: $counts"}]
  result [expr {$corner_distance <= 100.0}] "inner corner pins" \
    [format "farthest inner-edge pin %.1f um from the inner corner, limit 100 um" $corner_distance]
}

# Trace the scan chains from their scan_in ports.
# At the top, each engine on a chain counts with the length of its own
# chain of the same index, from the engine's chain file.
source flow/common/scan_trace.tcl

# Find the cell that drives a net, looking through buffers and inverters
proc source_cell {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_cell [$input getNet]]
        }
      }
    }
    return $master
  }
  return none
}

# Chains exist once a scan_out port is driven by more than a tie cell
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set cell [source_cell [$bterm getNet]]
    if {$cell ne "none" && ![string match TIE* $cell]} {
      set stitched 1
    }
  }
}
if {[info exists ::env(SCAN_STAGE)] && $::env(SCAN_STAGE) eq "before"} {
  puts [format "NOTE %-22s %s" "scan chains" "not judged: this database is from before the chains are stitched"]
} elseif {!$stitched} {
  result 0 "scan chains" "none stitched: every scan_out port is tied"
} else {
  set engine_lengths [dict create]
  if {[info exists ::env(ENGINE_CHAINS)]} {
    set engine_lengths [scan_read_lengths $::env(ENGINE_CHAINS)]
    puts "targets: engine chains [join [lmap {index length} $engine_lengths {format "%s:%s" $index [lindex $length 0]}] { }]"
  }
  set lengths {}
  set broken {}
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    lassign [scan_trace $block $name $engine_lengths] flops inversions ended elements
    set engines [llength [lsearch -all -index 0 $elements block]]
    if {![string match scan_out* $ended]} {
      lappend broken "$name $ended"
    } elseif {$level eq "top" && $engines != 1} {
      lappend broken "$name passes $engines engines, not one"
    } else {
      dict set lengths $name $flops
    }
  }
  result [expr {[llength $broken] == 0}] "scan chain trace" \
    [expr {[llength $broken] ? "[llength $broken] broken, first [lindex $broken 0]" : "[dict size $lengths] chains traced to scan_out"}]
  if {[dict size $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0.0}]
    result [expr {$spread <= 2.0}] "scan chain balance" \
      [format "%d to %d flops, shortest %.1f%% under the longest, limit 2%%" $shortest $longest $spread]
  }
}

# Give the verdict
if {$failures > 0} {
  puts "targets: $failures checks failed"
  exit 1
}
puts "targets: all checks passed"
