# Engine timing view

set out $::env(OUT)
set layout $out/8_final
set views $out/views
if {[info exists ::env(VIEW_LAYOUT)]} {
  set layout $::env(VIEW_LAYOUT)
  set views $::env(VIEW_DIR)
}
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read the final database and one corner's libraries
# One corner a session, since a session with several gives every view
# the slow corner's clock-to-output.
read_db $layout.odb
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the view constraints, which leave out the input drivers
set ::clock_tree_built 1
read_sdc constraints/engine/view.sdc
set_propagated_clock [all_clocks]
read_spef $layout.spef

# Write the timing view
write_timing_model -library_name jpe_engine_$corner -cell_name jpe_engine $views/jpe_engine_$corner.lib
puts "views: wrote $views/jpe_engine_$corner.lib"

# Write the engine's start against the view's insertion delay.
# The top's tree builder balances an engine's clock pin with the view's
# latest insertion delay (max_clock_tree_path), but port budgets follow
# the mean register arrival, which lies below it. For each slew of the
# view's table the file gives the mean arrival and the view's delay, and
# the top's tree adds their difference ahead of each engine's pin.
set channel [open $views/jpe_engine_$corner.lib]
set liberty [read $channel]
close $channel
set clock_pin [string range $liberty [string first {pin("clk")} $liberty] end]
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $clock_pin -> template delays]} {
  error "views: no max_clock_tree_path on the clock pin"
}
set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
if {![regexp $pattern $liberty -> slews]} {
  error "views: no slew index in $template for the clock pin's insertion delay"
}
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
  lappend registers $pin
}
if {![llength $registers]} {
  error "views: no register clock pin found"
}
set channel [open $views/jpe_engine_${corner}_clock.txt w]
foreach slew [split $slews ,] delay [split $delays ,] {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts $channel [format "clock_slew_mean_view_ps_registers %s %.1f %s %d" $slew $mean $delay [llength $registers]]
  puts [format "views: clock slew %s ps, mean register arrival %.1f ps, view insertion %s ps" $slew $mean $delay]
}
close $channel
