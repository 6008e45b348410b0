# Top level power grid

set out $::env(OUT)
read_db $out/2_pins.odb
source $out/geometry.tcl

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, M7 straps and the M8 and M9 bump grid.
# VDD and VSS straps on M8 and M9 alternate every 3.125 um, four pairs to a
# 25 um bump row or column, so that a bump of either net lands on straps of
# its own and no point of the die is more than 3.1 um from a strap of each
# net. M8 and M9 carry no signals, so the dense mesh costs no tracks.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.05
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.05

# Join the layers.
# Via arrays on V6 to V8 get wider cut pitches than the defaults, which
# break the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Find the engines' top supply layer
set engine_master [[ord::get_db] findMaster jpe_engine]
set supply_layer ""
foreach mterm [$engine_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$supply_layer eq "" || [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        set supply_layer $layer
      }
    }
  }
}
puts "grid: engine supply pins reach [$supply_layer getName]"

# Drop the M7 straps onto the engines' supply pins
define_pdn_grid -name engines -macro -cells jpe_engine -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid engines -layers [list [$supply_layer getName] M7] -cut_pitch 0.078

pdngen

# Bridge the rails under the inner edge pins.
# The stream pins on M5 along the notch's bottom edge leave no room for the
# M2 to M7 via stacks on the top row's rail, which is then fed only from its
# far end. Join each such rail on M3 to the rail of its net one row pair
# below, at every M7 strap that stops short of it. The bridge takes exactly
# the width of the via's M3 pad, since M3 shapes must join into rectangles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_pitch [expr {round(0.54 * $dbu)}]
set bridges 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set stacks [dict create]
  set rails {}
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && $via ne "" && [[$via getBottomLayer] getName] eq "M2"} {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict set stacks "$centre_x,$centre_y" $via
        }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M2 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
        M7 { lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]] }
      }
    }
  }
  foreach rail $rails {
    lassign $rail rail_x0 rail_x1 rail_y
    foreach strap $straps {
      lassign $strap strap_x strap_top
      if {$strap_x < $rail_x0 || $strap_x > $rail_x1 || $strap_top >= $rail_y || $strap_top < $rail_y - $pair_pitch} continue
      set below "$strap_x,[expr {$rail_y - $pair_pitch}]"
      if {[dict exists $stacks "$strap_x,$rail_y"] || ![dict exists $stacks $below]} continue
      set via [dict get $stacks $below]
      odb::dbSBox_create $swire $via $strap_x $rail_y STRIPE
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3"} {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$strap_x + [$box xMin]}] [expr {$rail_y - $pair_pitch + [$box yMin]}] \
            [expr {$strap_x + [$box xMax]}] [expr {$rail_y + [$box yMax]}] STRIPE
        }
      }
      incr bridges
    }
  }
}
puts "grid: $bridges rail bridges on M3"

# Find the bump sites.
# Power and ground alternate on one 50 um grid over the L, and a site
# counts when its whole 16 um pad lies inside the die.
set die [$block getDieArea]
set pad 16.0
set sites {}
for {set column 0} {25.0 + 50.0 * $column + $pad / 2 <= [$die xMax] / double($dbu)} {incr column} {
  for {set row 0} {25.0 + 50.0 * $row + $pad / 2 <= [$die yMax] / double($dbu)} {incr row} {
    set x [expr {25.0 + 50.0 * $column}]
    set y [expr {25.0 + 50.0 * $row}]
    if {$x + $pad / 2 > $notch_x && $y + $pad / 2 > $notch_y} continue
    lappend sites [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y
  }
}

# Feed each bump at three points on the nearest M9 strap of its net under the pad
set feeds [dict create VDD {} VSS {}]
foreach {net_name x y} $sites {
  set strap ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($centre - $x) >= $pad / 2 || [$box yMin] / double($dbu) > $y - 6.0 || [$box yMax] / double($dbu) < $y + 6.0} continue
      if {$strap eq "" || abs($centre - $x) < abs($strap - $x)} {
        set strap $centre
      }
    }
  }
  if {$strap eq ""} {
    error "grid: no M9 strap of $net_name under the bump at ($x, $y)"
  }
  foreach offset {-6.0 0.0 6.0} {
    dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
  }
}
puts "grid: [expr {[llength [dict get $feeds VDD]] / 3}] VDD and [expr {[llength [dict get $feeds VSS]] / 3}] VSS bumps"

# Write the feed points for the IR drop analysis
set channel [open $out/bumps.toml w]
puts $channel "# Bump feed points of the top level"
puts $channel "# Generated by flow/top/grid.tcl from the die outline and its M9 straps;"
puts $channel "# renew it with make top-bumps after the outline moves."
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  puts $channel "  [join [dict get $feeds $net_name] ",\n  "],"
  puts $channel "\]"
}
close $channel

write_db $out/3_grid.odb
write_def $out/3_grid.def
puts "grid: wrote $out/3_grid.odb"
