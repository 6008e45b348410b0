# Engine timing view

set out $::env(OUT)
set corner $::env(VIEW_CORNER)
file mkdir $out/views

# Read the final database and one corner's libraries
# One corner a session, since a session with several gives every view
# the slow corner's clock-to-output.
read_db $out/8_final.odb
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the view constraints, which leave out the input drivers
set ::clock_tree_built 1
read_sdc constraints/engine/view.sdc
set_propagated_clock [all_clocks]
read_spef $out/8_final.spef

# Write the mean clock arrival at the registers for a range of clock slews.
# The top's tree starts each engine so that this mean meets the top's own
# registers, since the view's insertion delays are the earliest and latest
# register, not the mean that port budgets follow. Macros and clock gates
# are no registers here, as in the port budgets.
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
set channel [open $out/views/jpe_engine_${corner}_clock.txt w]
foreach slew {0 20 40 60 80 120} {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts $channel [format "mean_register_clock_arrival_ps_at_slew %d %.1f" $slew $mean]
  puts [format "views: mean clock arrival %.1f ps at %d registers, clock slew %d ps" $mean [llength $registers] $slew]
}
close $channel
set_input_transition 0 [get_ports clk]

# Write the timing view
write_timing_model -library_name jpe_engine_$corner -cell_name jpe_engine $out/views/jpe_engine_$corner.lib
puts "views: wrote $out/views/jpe_engine_$corner.lib"
