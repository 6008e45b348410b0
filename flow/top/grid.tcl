# Top level power grid

set out $::env(OUT)
read_db $out/2_pins.odb
source $out/geometry.tcl

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, M5 and M6 straps, M7 straps and the M8 and M9 bump grid.
# The rails reach M7 through M5 and M6 straps, the stack of the engine's
# own grid, because pdngen's via arrays straight from M2 to M7 break the
# V6 cut spacing. The M5 straps stand under the M7 straps, 0.12 um wide
# and centred on them, so one pin keep-out serves both. M6 straps of each
# net stand every 5.4 um, so that no row is more than 2.7 um of M5 from
# one: at 10.8 um the rows under the notch ran 10 um of M5 to their VSS
# strap and read 3.6% of drop at peak load.
# VDD and VSS straps on M8 and M9 alternate every 3.125 um, four pairs to a
# 25 um bump row or column, so that a bump of either net lands on straps of
# its own and no point of the die is more than 3.1 um from a strap of each
# net. The straps are 2.0 um wide, the layers' widest, 1.125 um apart,
# since the bump grid carries all eight engines' peak current and M9 is
# thin. M8 and M9 carry no signals, so the dense mesh costs no tracks.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.212
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.85
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.85

# Join the layers.
# Via arrays on V6 to V8 get wider cut pitches than the defaults, which
# break the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Feed each bump at three points on every M9 strap of its net under the pad
set feeds [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach {net_name x y} $sites {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set left [expr {[$box xMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      if {$left < $x - $pad / 2 || $right > $x + $pad / 2 || [$box yMin] / double($dbu) > $y - 6.0 || [$box yMax] / double($dbu) < $y + 6.0} continue
      lappend straps [expr {($left + $right) / 2.0}]
    }
  }
  if {![llength $straps]} {
    error "grid: no M9 strap of $net_name under the bump at ($x, $y)"
  }
  foreach strap [lsort -real -unique $straps] {
    foreach offset {-6.0 0.0 6.0} {
      dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
    }
  }
  dict incr bumps $net_name
}
puts "grid: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, [llength [dict get $feeds VDD]] and [llength [dict get $feeds VSS]] feed points"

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
