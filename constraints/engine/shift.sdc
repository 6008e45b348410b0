# Engine constraints, scan shift mode

set_units -time ps -capacitance fF

# Test clock, which reaches the clk pin through the top's clock mux
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode holds the macro enables off and passes the raw reset. scan_en is
# left free, so that shift and capture paths are both timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# Ports on the test clock
set port_clock scan_clk
source constraints/engine/interfaces.sdc
