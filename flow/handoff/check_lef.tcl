# Hand-off abstract check

set name $::env(CHECK)
source flow/handoff/ports.tcl
set macro $::env(MACRO)

# Read the abstract over the technology
read_lef $::env(TECH)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  error "$name: no macro $macro in $::env(LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

# Compare the signal pins with the netlist's ports
set expected [read_ports $::env(PORTS)]
set found [dict create]
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply $mterm
  } else {
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
incr faults [compare_ports $name $expected $found]
puts "$name: [dict size $found] signal pins against [dict size $expected] ports, [llength $supply] supply pins"

# Take the outline from the layout's geometry, or the macro's size
if {[info exists ::env(GEOMETRY)] && $::env(GEOMETRY) ne ""} {
  source $::env(GEOMETRY)
  set outline [list [list 0 0 $die_width $notch_y] [list 0 $notch_y $notch_x $die_height]]
  if {abs([$master getWidth] / double($dbu) - $die_width) > 0.001 || abs([$master getHeight] / double($dbu) - $die_height) > 0.001} {
    puts "$name: size [$master getWidth] x [$master getHeight], the die is $die_width x $die_height um"
    incr faults
  }
} else {
  set outline [list [list 0 0 [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]]
}
set outline_area 0.0
foreach rectangle $outline {
  lassign $rectangle x0 y0 x1 y1
  set outline_area [expr {$outline_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Area of a box that lies inside the outline, in square um
proc inside_area {box outline} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach rectangle $outline {
    lassign $rectangle left bottom right top
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

proc box_um {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

# Gather the obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [box_um $box $dbu]
}

# Check that each blocked layer is covered by the outline and no more.
# The boxes of a layer must lie inside the outline and fill it without
# overlapping one another.
set blocked [expr {[info exists ::env(BLOCKED)] ? $::env(BLOCKED) : ""}]
set overlap_layer [[ord::get_db_tech] findLayer OVERLAP]
set layers $blocked
if {$overlap_layer ne "NULL" && [llength $blocked] > 0} {
  lappend layers OVERLAP
} elseif {[llength $blocked] > 0} {
  puts "$name: the technology has no OVERLAP layer, so the reader drops those shapes"
}
foreach layer $layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set total 0.0
  set inside 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
    set inside [expr {$inside + [inside_area $box $outline]}]
  }
  set overlaps 0.0
  for {set first 0} {$first < [llength $boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
      set overlaps [expr {$overlaps + [inside_area [lindex $boxes $first] [list [lindex $boxes $second]]]}]
    }
  }
  if {abs($total - $inside) > 0.001 || $overlaps > 0.001 || abs($inside - $outline_area) > 0.001} {
    puts [format "%s: %s obstructions cover %.3f um2, %.3f of it inside the outline of %.3f um2, %.3f overlapping" \
      $name $layer $total $inside $outline_area $overlaps]
    incr faults
  }
}
if {[llength $blocked] > 0} {
  dict for {layer boxes} $obstructions {
    if {$layer ni $layers} {
      puts "$name: obstructions on $layer, which stays open"
      incr faults
    }
  }
  puts "$name: obstructions on [join [dict keys $obstructions] {, }] checked against the outline"
}

# Keep the supply pins on their layer and inside the outline.
# The grid's straps end up to 0.009 um past the die edge, so each shape
# is judged shrunk by 0.01 um.
if {[info exists ::env(POWER_LAYER)] && $::env(POWER_LAYER) ne ""} {
  set shapes 0
  foreach mterm $supply {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set extent [box_um $box $dbu]
        lassign $extent x0 y0 x1 y1
        set shrunk [list [expr {$x0 + 0.01}] [expr {$y0 + 0.01}] [expr {$x1 - 0.01}] [expr {$y1 - 0.01}]]
        set area [expr {($x1 - $x0 - 0.02) * ($y1 - $y0 - 0.02)}]
        if {$layer eq "NULL" || [$layer getName] ne $::env(POWER_LAYER)} {
          puts "$name: supply pin [$mterm getName] has a shape off $::env(POWER_LAYER)"
          incr faults
        } elseif {$area - [inside_area $shrunk $outline] > 1e-6} {
          puts "$name: supply pin [$mterm getName] leaves the outline at $extent"
          incr faults
        }
        incr shapes
      }
    }
  }
  puts "$name: [llength $supply] supply pins with $shapes shapes on $::env(POWER_LAYER)"
  if {[llength $supply] != 2 || $shapes == 0} {
    puts "$name: expected VDD and VSS pins"
    incr faults
  }
}

# Keep every signal pin on the outline's edge
if {[info exists ::env(GEOMETRY)] && $::env(GEOMETRY) ne ""} {
  set corners [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set far 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [box_um [$mterm getBBox] $dbu]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set nearest Inf
    for {set index 0} {$index < 12} {incr index 2} {
      lassign [lrange [concat $corners [lrange $corners 0 1]] $index [expr {$index + 3}]] ax ay bx by
      set dx [expr {max(min($ax, $bx) - $x, 0, $x - max($ax, $bx))}]
      set dy [expr {max(min($ay, $by) - $y, 0, $y - max($ay, $by))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > 1.0} {
      puts [format "%s: pin %s lies %.2f um from the outline" $name [$mterm getName] $nearest]
      incr far
    }
  }
  set faults [expr {$faults + $far}]
  puts "$name: signal pins within 1 um of the outline, $far away from it"
}

if {[dict size $found] == 0 || $faults > 0} {
  error "$name: FAIL"
}
puts "$name: PASS"
