# Congestion map from the global routes

# Write the use of each tile of TILE x TILE gcells as a share of its
# capacity, for the horizontal (M2, M4, M6) and vertical (M3, M5, M7)
# layers apart, with its overflow in tracks. Blocks and the die outline
# go into the same file for the picture. Returns the overflow over the
# capacity that global routing uses, and the part of it beyond the real
# tracks, where RESERVE is the share that the layer adjustment holds back.
proc write_congestion {path tile {reserve 0.2}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "congestion: the database holds no global route grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lappend xs [[$block getDieArea] xMax]
  lappend ys [[$block getDieArea] yMax]
  set layers {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
  }

  set channel [open $path w]
  puts $channel "# x0 y0 x1 y1 horizontal_use vertical_use overflow (um, share of capacity, tracks)"
  set columns [expr {([llength $xs] - 1 + $tile - 1) / $tile}]
  set rows [expr {([llength $ys] - 1 + $tile - 1) / $tile}]
  set total 0
  set short 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set use [dict create h 0.0 v 0.0]
      set overflow 0
      for {set i [expr {$column * $tile}]} {$i < min(($column + 1) * $tile, [llength $xs] - 1)} {incr i} {
        for {set j [expr {$row * $tile}]} {$j < min(($row + 1) * $tile, [llength $ys] - 1)} {incr j} {
          foreach {layer direction} $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity > 0} {
              dict set use $direction [expr {max([dict get $use $direction], double($usage) / $capacity)}]
            }
            if {$usage > $capacity} {
              incr overflow [expr {int($usage - $capacity)}]
            }
            set tracks [expr {floor($capacity / (1.0 - $reserve))}]
            if {$usage > $tracks} {
              incr short [expr {int($usage - $tracks)}]
            }
          }
        }
      }
      set x0 [lindex $xs [expr {$column * $tile}]]
      set y0 [lindex $ys [expr {$row * $tile}]]
      set x1 [lindex $xs [expr {min(($column + 1) * $tile, [llength $xs] - 1)}]]
      set y1 [lindex $ys [expr {min(($row + 1) * $tile, [llength $ys] - 1)}]]
      puts $channel [format "%.2f %.2f %.2f %.2f %.3f %.3f %d" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [dict get $use h] [dict get $use v] $overflow]
      incr total $overflow
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "block %.2f %.2f %.2f %.2f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
    }
  }
  set points [lmap point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }]
  puts $channel "outline [join $points { }]"
  close $channel
  puts "congestion: $total tracks of overflow in the map, $short of them beyond the real tracks, wrote $path"
  return [list $total $short]
}
