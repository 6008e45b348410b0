# Flow constraints

# Read the main mode's constraints
read_sdc $::env(SDC)

# Free the test pins, so that shift paths and the scan enable tree are
# repaired too. Sign-off holds them again in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]
