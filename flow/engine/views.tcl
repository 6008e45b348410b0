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

# Write the timing view
write_timing_model -library_name jpe_engine_$corner -cell_name jpe_engine $out/views/jpe_engine_$corner.lib
puts "views: wrote $out/views/jpe_engine_$corner.lib"
