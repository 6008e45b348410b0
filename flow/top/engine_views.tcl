# Engine views for the top

set out $::env(OUT)
set corner $::env(VIEW_CORNER)
file mkdir $out/views

# Read the engine's placed database and one corner's libraries
read_db $::env(ENGINE_DB)
source flow/common/timing.tcl

# Read the engine's constraints without input drivers.
# The timing model would otherwise count the clock port's driver into every
# arc, which hides hold at the top.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(ENGINE_SDC)
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell

# Estimate the placed wires
estimate_parasitics -placement

# Write the timing view, and the abstract once
write_timing_model -library_name jpe_engine_$corner -cell_name jpe_engine $out/views/jpe_engine_$corner.lib
puts "engine views: wrote $out/views/jpe_engine_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/jpe_engine.lef
  puts "engine views: wrote $out/views/jpe_engine.lef"
}
