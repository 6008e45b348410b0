# Engine constraints for the timing views

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The test pins are left free, so that a view holds the functional and the
# scan arcs together and serves every mode of the top.

# Ports on the core clock, without input drivers
set port_clock clk
set port_drivers 0
source constraints/engine/interfaces.sdc
