# Top level timing view

set layout $::env(LAYOUT)
set corner $::env(CORNER)
set output $::env(OUTPUT)

# Read the routed layout and one corner's libraries.
# One corner a session, since a session with several gives every view
# the slow corner's clock-to-output.
read_db $layout.odb
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the view constraints from the mode's own.
# Input drivers are left out, because the model would count the driver's
# delay into every arc. Derates are left out too, so that the integrator's
# own on-chip variation is not applied twice.
set mode $::env(MODE)
set view_sdc $::env(WORK)/jpe_top_view_${mode}_$corner.sdc
set channel [open constraints/top/$mode.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lmap line $lines {
  expr {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line] ? [continue] : $line}
}]
if {[llength $kept] == [llength $lines]} {
  error "views: constraints/top/$mode.sdc sets no input drivers, so the view constraints would equal it"
}
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
puts "views: wrote $view_sdc, [expr {[llength $lines] - [llength $kept]}] lines left out"

# Read the constraints and the extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing view, its library named as its file
write_timing_model -library_name [file rootname [file tail $output]] -cell_name jpe_top $output
puts "views: wrote $output"
