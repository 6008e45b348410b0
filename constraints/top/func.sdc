# Top level, functional mode

# Core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test access port clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Test inputs held at their functional values.
# Both select the functional clocks, resets and macro enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Test clock held low.
# The tester leaves scan_clk idle outside test mode, where the clock
# multiplexers deselect it in any case.
set_case_analysis 0 [get_ports scan_clk]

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

# Stream in, from the abutting decompressor
set core_outside [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 285 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 285 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Stream out, to the projection sink
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 390 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 390 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AHB-Lite, with hresetn as a synchronous input
set fabric_outside [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_out [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_outside -max 625 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 625 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# Test access port
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Asynchronous resets.
# rst_n asserts at any time and is released through the top's reset
# synchronizer, and trst_n resets the TAP asynchronously as 1149.1 asks.
# Bound both to one core period and drop their hold checks, which the
# synchronizer and the TAP's reset release make irrelevant.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Scan data ports.
# They carry no data while scan_en is low and are timed in shift mode.
# Bound them here to one core period so that no path is left untimed.
set_max_delay 714 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 714 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings between the three functional clocks.
# clk, hclk and tck are asynchronous, and every crossing goes through a
# handshake or synchronizer. Bound each one to one core period so that
# the held data settles before the synchronized request selects it, and
# drop the hold checks, which have no meaning between unrelated clocks.
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
