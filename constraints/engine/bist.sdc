# Engine constraints, memory BIST mode

set_units -time ps -capacitance fF

# Core clock, which also runs March C-
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# BIST runs with the test pins low, as in functional mode. The BIST select
# is a register inside the engine, so both macro ports stay timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ports on the core clock
set port_clock clk
source constraints/engine/interfaces.sdc

# Scan data leave the engine only in shift. With scan_en low no flop takes
# the lockup latches' outputs, so the paths to scan_out are not timed here.
set_false_path -to [get_ports scan_out*]
