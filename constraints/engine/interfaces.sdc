# Engine interfaces

set period [get_property [get_clocks $port_clock] period]

# Drivers and loads at the pins
# The timing views leave the driver out (port_drivers 0), because the
# model would count it into every arc and the top adds its own.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Variation derates, wider on the macros with a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Shares of the period spent outside the engine
if {$port_clock eq "scan_clk"} {
  array set outside_share {trunk 0.40 result 0.40 credit 0.40 bist 0.40 reset 0.40 test 0.40}
} else {
  array set outside_share {trunk 0.50 result 0.50 credit 0.35 bist 0.50 reset 0.50 test 0.40}
}

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Trunk inputs, from the top's broadcast flops
set trunk [get_ports {in_data* in_bytes* in_valid in_last in_prog in_prog_addr*}]
set_input_delay {*}$outside -max [expr {$period * $outside_share(trunk)}] $trunk
set_input_delay {*}$outside -min 0 $trunk

# Results, to the top's collect flops
set result [get_ports {res_data* res_column* res_null res_last res_valid}]
set_output_delay {*}$outside -max [expr {$period * $outside_share(result)}] $result
set_output_delay {*}$outside -min 0 $result

# Credits, to and from flops in the channel beside the engine
set_input_delay {*}$outside -max [expr {$period * $outside_share(credit)}] [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]
set_output_delay {*}$outside -max [expr {$period * $outside_share(credit)}] [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# BIST start and results
set_input_delay {*}$outside -max [expr {$period * $outside_share(bist)}] [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set bist_result [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -max [expr {$period * $outside_share(bist)}] $bist_result
set_output_delay {*}$outside -min 0 $bist_result

# Reset, from the last stage of the top's reset pipeline
set_input_delay {*}$outside -max [expr {$period * $outside_share(reset)}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test pins
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max [expr {$period * $outside_share(test)}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$period * $outside_share(test)}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
