# Top level, scan shift mode

# Test clock.
# In test mode the clock multiplexers put scan_clk on the core and fabric
# trees, so clk and hclk are not clocks in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test access port clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Test mode held on.
# It selects scan_clk on every tree and passes rst_n around its
# synchronizer. scan_en is left free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Functional clocks held low.
# The tester stops clk and hclk during scan, where the clock multiplexers
# deselect them in any case.
set_case_analysis 0 [get_ports {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan-clocked inputs, rst_n and scan_en among them
set scan_outside [at_mean_arrival scan_clk]
set scan_in_ports [get_ports {scan_in* scan_en rst_n hresetn s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$scan_outside -max 4000 $scan_in_ports
set_input_delay {*}$scan_outside -min 0 $scan_in_ports

# Scan-clocked outputs
set scan_out_ports [get_ports {scan_out* s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid hreadyout hrdata* hresp}]
set_output_delay {*}$scan_outside -max 4000 $scan_out_ports
set_output_delay {*}$scan_outside -min 0 $scan_out_ports

# Test access port
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Asynchronous TAP reset.
# trst_n resets the TAP at any time, as 1149.1 asks, so it is bounded to
# one core period and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between the test clock and tck.
# The TAP's BIST request and status cross through synchronizers, which
# the core side keeps in test mode. Bound each crossing to one core period
# and drop the hold checks, which have no meaning between unrelated clocks.
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
