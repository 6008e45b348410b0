# Reference register of the flat port budgets

# The flat check times both levels as one netlist, and its port budgets
# count from the register nearest the mean clock arrival over both levels.
# Read that register and its early and late arrival of the core clock at
# the slow corner, on the routed top and the final engine, for the ECO
# stage.
source checks/flat_setup.tcl
set pin [lindex [at_mean_arrival clk] end]
with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  error "flat_reference: no clock arrival at the reference $pin"
}
set channel [open $::env(FLAT_REFERENCE) w]
puts $channel [list $pin $early $late]
close $channel
puts [format "flat_reference: %s, clk at %.1f to %.1f ps at %s" $pin $early $late $::env(CORNER)]
