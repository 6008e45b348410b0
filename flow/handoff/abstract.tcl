# Top level abstract

set layout $::env(LAYOUT)
set output $::env(OUTPUT)
read_db $layout.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Cut the die outline into horizontal bands of rectangles
proc outline_rectangles {polygon} {
  set points [$polygon getPoints]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set rectangles {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      set from [lindex $points $index]
      set to [lindex $points [expr {($index + 1) % $count}]]
      lassign $from from_x from_y
      lassign $to to_x to_y
      if {$from_x != $to_x} continue
      if {min($from_y, $to_y) < $middle && $middle < max($from_y, $to_y)} {
        lappend crossings $from_x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rectangles [list $left $low $right $high]
    }
  }
  return $rectangles
}
set rectangles [outline_rectangles [$block getDieAreaPolygon]]
puts "abstract: die outline in [llength $rectangles] rectangles"

# Find the supply pin layer, the highest that the supply pins reach
set power_layer ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$power_layer eq "" || [$layer getRoutingLevel] > [$power_layer getRoutingLevel]} {
        set power_layer $layer
      }
    }
  }
}
if {$power_layer eq ""} {
  error "abstract: the layout has no supply pins"
}
puts "abstract: supply pins on [$power_layer getName]"

# Block every routing layer below the supply pins.
# The top routes signals up to M7 and its own mesh on M8, so both are
# closed to the integrator. The supply pin layer stays open between straps.
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$power_layer getRoutingLevel]} {
    lappend blocked [$layer getName]
  }
}
puts "abstract: blocking [join $blocked {, }]"

# Write the stock abstract for its pins
set stock $::env(WORK)/jpe_top_stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set channel [open $stock]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines "  OBS"]
if {$start < 0} {
  error "abstract: no obstruction section in $stock"
}

# Keep the supply pins' shapes on their top layer alone.
# The grid also ends in slivers at the die edge on lower layers, which
# belong to the mesh under the straps and not to the pins.
set kept {}
set supply 0
set keep 1
foreach line [lrange $lines 0 [expr {$start - 1}]] {
  if {[regexp {^  PIN (\S+)} $line]} {
    set supply 0
    set keep 1
  } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
    set supply 1
  } elseif {$supply && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer eq [$power_layer getName]}]
  } elseif {[regexp {^    END} $line]} {
    set keep 1
  }
  if {$keep} {
    lappend kept $line
  }
}

# Draw the L on the OVERLAP layer and on every blocked layer.
# The kit's technology LEF leaves its OVERLAP layer commented out, so a
# reader with that file drops the OVERLAP shapes with a warning. The
# obstructions still leave the notch free on every layer.
set shapes {}
foreach layer [concat OVERLAP $blocked] {
  lappend shapes "    LAYER $layer ;"
  foreach rectangle $rectangles {
    lappend shapes [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle {expr {$value / double($dbu)}}]]
  }
}
set channel [open $output w]
puts $channel [join $kept \n]
puts $channel "  OBS"
puts $channel [join $shapes \n]
puts $channel "  END"
puts $channel "END jpe_top"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
puts "abstract: wrote $output"
