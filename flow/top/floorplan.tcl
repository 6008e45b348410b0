# Top level floorplan

set out $::env(OUT)

# Read the kit, the engine abstract and the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
source flow/common/timing.tcl
read_verilog $::env(NETLIST)
link_design jpe_top
source flow/common/constraints.tcl

# Find the engines by their master, in index order
set named {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_engine"} {
    lappend named [list [$inst getName] $inst]
  }
}
set engines [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]

# Check the count against the sizing parameter
set package [open rtl/jpe_pkg.sv]
regexp {NUM_ENGINES\s*=\s*(\d+)} [read $package] -> num_engines
close $package
if {[llength $engines] != $num_engines || $num_engines < 5 || $num_engines > 8} {
  error "the netlist holds [llength $engines] engines and the package sets $num_engines, within 5 to 8"
}
puts "floorplan: $num_engines engines of master jpe_engine"

# Read the engine outline
set master [[lindex $engines 0] getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]
puts [format "floorplan: engine outline %.3f x %.3f um" $engine_width $engine_height]

# Snap to the placement site
set site_width 0.054
set row_height 0.270
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Lay out columns and rows around the spines.
# Columns have a 12 um channel and the 24 um vertical spine between them,
# rows the 12 um channel and the 40 um horizontal spine. Positions are
# rounded down, so that no channel grows past 12 um. Columns go by 0.432 um,
# the least common multiple of the site and the M5 pitch (0.048 um), so
# that the engines' M5 pins stand on the top's tracks in R0 and MX.
set column_step 0.432
set column_x [list 0.0]
lappend column_x [snap [expr {$engine_width + 12.0}] $column_step]
lappend column_x [snap [expr {[lindex $column_x 1] + $engine_width + 24.0}] $column_step]
set row_y [list 0.0]
lappend row_y [snap [expr {$engine_height + 12.0}] $row_height]
lappend row_y [snap [expr {[lindex $row_y 1] + $engine_height + 40.0}] $row_height]
set die_width [expr {[lindex $column_x 2] + ceil($engine_width / $site_width) * $site_width}]
set die_height [expr {[lindex $row_y 2] + ceil($engine_height / $row_height) * $row_height}]

# Cut the decompressor's notch out of the northeast corner
set notch_x [expr {[lindex $column_x 1] + ceil($engine_width / $site_width) * $site_width}]
set notch_y [lindex $row_y 2]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set outline [lmap value $outline {format %.3f $value}]
puts "floorplan: L outline $outline"

# Keep the last row one row below the notch.
# A rail that lies on the notch edge is trimmed to the die and left open.
set core_notch_y [expr {$notch_y - $row_height}]
set core [list 0 0 $die_width 0 $die_width $core_notch_y $notch_x $core_notch_y $notch_x $die_height 0 $die_height]
set core [lmap value $core {format %.3f $value}]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t

# Make the routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Name the slots, the side that the pins face and the side toward the vertical spine
set slots {
  north_middle 1 2 S E
  middle_east  2 1 N W
  middle_middle 1 1 N E
  north_west   0 2 S E
  middle_west  0 1 N E
  south_east   2 0 N W
  south_middle 1 0 N E
  south_west   0 0 N E
}

# Rank the slots by distance from the inner corner.
# Engine e takes the e-th nearest slot, so the south row holds the highest
# indices, and fewer engines leave the most distant slots empty: first
# south_west, then south_east, then south_middle.
set ranked {}
foreach {name column row facing toward} $slots {
  set centre_x [expr {[lindex $column_x $column] + $engine_width / 2}]
  set edge_y [expr {$facing eq "S" ? [lindex $row_y $row] : [lindex $row_y $row] + $engine_height}]
  set distance [expr {abs($centre_x - $notch_x) + abs($edge_y - $notch_y)}]
  lappend ranked [list $distance $name $column $row $facing $toward]
}
set ranked [lsort -real -index 0 $ranked]
foreach empty [lrange $ranked $num_engines end] {
  puts "floorplan: slot [lindex $empty 1] left empty"
}

# Find the master's pin side
set pin_x 0.0
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr pin_count
}
set pin_x [expr {$pin_x / $pin_count}]
set pin_y [expr {$pin_y / $pin_count}]
if {abs($pin_y - $engine_height / 2) < $engine_height / 4} {
  error "the engine's pins must lie along its north or south edge"
}
set pins_south [expr {$pin_y < $engine_height / 2}]
set pins_skew [expr {$pin_x - $engine_width / 2}]
puts [format "floorplan: engine pins on its %s edge, %.1f um off centre" [expr {$pins_south ? "south" : "north"}] $pins_skew]

# Place and orient each engine.
# A flip about the x axis turns the pins to the other row edge, and a flip
# about the y axis moves pins that lie off centre toward the vertical spine.
foreach inst $engines slot [lrange $ranked 0 [expr {$num_engines - 1}]] {
  lassign $slot distance name column row facing toward
  set flip_x [expr {($facing eq "S") != $pins_south}]
  set flip_y [expr {abs($pins_skew) > $engine_width * 0.05 && (($toward eq "E") != ($pins_skew > 0))}]
  set orientation [lindex {R0 MY MX R180} [expr {$flip_x * 2 + $flip_y}]]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s in slot %s at (%.3f, %.3f) %s" [$inst getName] $name $x $y $orientation]
}

# Cut rows under and around the engines and add taps.
# The 2 um keep-out keeps cells off the engines' pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Hand the geometry to the later stages
set geometry [open $out/geometry.tcl w]
puts $geometry "set column_x {$column_x}"
puts $geometry "set row_y {$row_y}"
puts $geometry "set engine_width $engine_width"
puts $geometry "set engine_height $engine_height"
puts $geometry "set notch_x $notch_x"
puts $geometry "set notch_y $notch_y"
puts $geometry "set die_width $die_width"
puts $geometry "set die_height $die_height"
close $geometry

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
puts "floorplan: wrote $out/1_floorplan.odb"
