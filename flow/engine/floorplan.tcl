# Engine floorplan

set out $::env(OUT)

# Read the kit and the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
source flow/common/timing.tcl
read_verilog $::env(NETLIST)
link_design jpe_engine
source flow/common/constraints.tcl

# Sum cell and macro area from the netlist
source flow/common/summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set census [cell_census]
set cell_area [dict get $census cell_area]
set macro_area [dict get $census macro_area]

# Find the macros by master
set db [ord::get_db]
set lane_master [$db findMaster fakeram_256x64]
set program_master [$db findMaster fakeram7_64x256]
set lanes [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
set programs [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]
if {[llength $lanes] != 8 || [llength $programs] != 1} {
  error "floorplan: expected 8 window macros and 1 program macro, found [llength $lanes] and [llength $programs]"
}
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set program_width [expr {double([$program_master getWidth]) / $dbu}]
set program_height [expr {double([$program_master getHeight]) / $dbu}]

# Size the core at the starting utilization
# The core is as tall as a column of four window macros, so its width
# follows from the area. Widths snap to 0.432 um, a common multiple of the
# site width and the M5 track pitch, and heights to the 0.27 um rows.
# Stacked macros stand 0.48 um apart, because each macro's lowest M4 pin
# lies 48 nm above its edge, which breaks M4 spacing to the obstruction of
# an abutting macro below.
set utilization 0.62
set row_height 0.27
set width_grid 0.432
set margin 1.08
set track 0.048
set macro_gap 0.48
set column_height [expr {4 * $lane_height + 3 * $macro_gap + $track}]
set core_height [expr {ceil($column_height / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $width_grid) * $width_grid}]

# Hold the outline that RTL freeze fixed (die 111.888 um wide).
# A later synthesis of the frozen RTL may map differently and move the
# width by up to two grid steps, each about 1% of the cell area. The
# outline, on which the top and its limits are built, stays, and the
# utilization moves instead.
set frozen_core_width [expr {111.888 - 2 * $margin}]
if {abs($core_width - $frozen_core_width) > 2 * $width_grid + 0.001} {
  error [format "floorplan: the cells want a core %.3f um wide, more than two grid steps from the frozen %.3f um" \
    $core_width $frozen_core_width]
}
set core_width $frozen_core_width
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $macro_area [expr {$utilization * 100}] $core_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Build the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the window macros in two columns with their pins facing inward
# The two macros of one lane, one from each buffer, stand next to each
# other, so that the buffer select of each lane is local. Lanes 0 and 1 are
# on the west edge and lanes 2 and 3 on the east edge.
# Macro origins sit on multiples of 0.048 um to keep their M4 pins on track.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set west_x [expr {ceil($core_left / $track) * $track}]
set east_x [expr {floor(($core_right - $lane_width) / $track) * $track}]
set base_y [expr {ceil($core_bottom / $track) * $track}]
for {set index 0} {$index < 8} {incr index} {
  set buffer [expr {$index / 4}]
  set lane [expr {$index % 4}]
  set slot [expr {3 - (2 * ($lane % 2) + $buffer)}]
  set y [expr {$base_y + $slot * ($lane_height + $macro_gap)}]
  set name [lindex $lanes $index]
  if {$lane < 2} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    puts "floorplan: $name buffer $buffer lane $lane west at $west_x $y"
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    puts "floorplan: $name buffer $buffer lane $lane east at $east_x $y"
  }
}

# Place the program macro on the north edge, pins facing the logic
# Its west side carries all its pins and also faces the pins of the west
# column, so it gets three fifths of the free width.
set free_left [expr {$west_x + $lane_width}]
set free_right $east_x
set spare [expr {$free_right - $free_left - $program_width}]
set program_x [expr {round(($free_left + 0.6 * $spare) / $track) * $track}]
set program_y [expr {floor(($core_top - $program_height) / $track) * $track}]
set program [lindex $programs 0]
place_macro -macro_name $program -location [list $program_x $program_y] -orientation R0
puts "floorplan: $program program memory at $program_x $program_y"

# Cut rows around the macros and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Place the pins where releases 1.1 and 1.2 have them
# The table holds every pin's M5 shape on the south edge, grouped by
# interface from west to east: test and BIST, results, credits, the clock
# and the input trunk. The top's wires and integration's floorplan end on
# these shapes, so a new netlist must not move them.
set pin_table flow/engine/pins.txt
set channel [open $pin_table]
set placed {}
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name layer x y width height
  if {[llength [get_ports -quiet $name]] != 1} {
    error "floorplan: $pin_table names $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $channel
foreach port [get_ports *] {
  if {![dict exists $placed [get_full_name $port]]} {
    error "floorplan: no place for pin [get_full_name $port] in $pin_table"
  }
}
puts "floorplan: [dict size $placed] pins placed from $pin_table"

write_db $out/1_floorplan.odb
puts "floorplan: wrote $out/1_floorplan.odb"
