# Top level pins

set out $::env(OUT)
read_db $out/1_floorplan.odb
source $out/geometry.tcl

# Sort the ports into interfaces by name
set block [ord::get_db_block]
set groups {
  inner {clk rst_n s_axis_*}
  south {m_axis_*}
  west {hclk hresetn h* tck trst_n tms tdi tdo scan_clk test_mode scan_en scan_in* scan_out*}
}
set ports [dict create inner {} south {} west {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} break
  }
  if {$side eq ""} {
    error "port $name belongs to no interface"
  }
  dict lappend ports $side $name
}

# Keep the clock and reset first, then bus bits in order
proc ordered {names first} {
  set front [lmap name $first {expr {$name in $names ? $name : [continue]}}]
  set rest [lsort -dictionary [lmap name $names {expr {$name in $first ? [continue] : $name}}]]
  concat $front $rest
}

# Put ports in a row along one edge, on the layers' tracks in turn.
# Each pin is 0.2 um long and lies wholly inside the die, on the side given
# by inward, because the notch edge is no edge of the die's bounding box.
# The router counts the notch as an obstruction, so a pin on its edge
# stands back by GAP um, more than the M5 spacing to wide metal (0.072 um).
# A pin that would fall within 0.5 um of a span in AVOID moves on to the
# next place on its layer. Offsets and pitches are those of the kit's
# track script.
proc place_row {names layers axis start step fixed inward {gap 0.0} {avoid {}}} {
  set tracks {M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
  set count [llength $layers]
  set next [lrepeat $count $start]
  set index 0
  foreach name $names {
    set lane [expr {$index % $count}]
    set layer [lindex $layers $lane]
    lassign [dict get $tracks $layer] offset pitch width
    while 1 {
      set along [expr {$offset + round(([lindex $next $lane] - $offset) / $pitch) * $pitch}]
      lset next $lane [expr {[lindex $next $lane] + [lindex $step $lane]}]
      set clear 1
      foreach {low high} $avoid {
        if {$along > $low - 0.5 && $along < $high + 0.5} {
          set clear 0
        }
      }
      if {$clear} break
    }
    set across [expr {$fixed + $inward * (0.1 + $gap)}]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $width 0.2]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list 0.2 $width]
    }
    incr index
  }
}

# Find the supply strap spans.
# Pins on the inner and south edges keep clear of the M7 supply straps and
# the M5 straps under them, whose via stacks reach down to the rails. The
# straps stand where grid.tcl lays them: 0.544 um wide, VDD from 2.0 um and
# VSS from 7.4 um, every 10.8 um.
set straps {}
foreach first {2.0 7.4} {
  for {set x $first} {$x < $die_width} {set x [expr {$x + 10.8}]} {
    lappend straps $x [expr {$x + 0.544}]
  }
}

# Stream in, clock and reset on the notch edge, from the inner corner east
set inner [ordered [dict get $ports inner] {clk rst_n}]
place_row $inner {M5} x [expr {$notch_x + 3.0}] {0.192} $notch_y -1 0.1 $straps
set last [$block findBTerm [lindex $inner end]]
if {[[$last getBBox] xMax] > ($die_width - 1.0) * [$block getDbUnitsPerMicron]} {
  error "pins: the inner edge pins run past the die"
}
puts "pins: [llength $inner] ports on the inner edge"

# Stream out on the south edge, in the vertical spine, from its west side.
# The spine is too narrow for one layer, so the pins alternate M5 and M3,
# and M7 is no pin layer here.
set south [ordered [dict get $ports south] {}]
place_row $south {M5 M3} x [expr {$notch_x + 1.0}] {0.096 0.072} 0.0 1 0.0 $straps
set last [$block findBTerm [lindex $south end]]
if {[[$last getBBox] xMax] > [lindex $column_x 2] * [$block getDbUnitsPerMicron] - 500} {
  error "pins: the stream-out pins run past the vertical spine"
}
puts "pins: [llength $south] ports on the south edge"

# AHB-Lite, TAP and scan on the west edge, in the horizontal spine
set west [ordered [dict get $ports west] {hclk hresetn}]
set spine_centre [expr {([lindex $row_y 1] + $engine_height + [lindex $row_y 2]) / 2}]
set west_span [expr {[llength $west] * 0.144}]
place_row $west {M4} y [expr {$spine_centre - $west_span / 2}] {0.144} 0.0 1
puts "pins: [llength $west] ports on the west edge"

write_db $out/2_pins.odb
write_def $out/2_pins.def
puts "pins: wrote $out/2_pins.odb"
