# Setup repair settings of the layout tool
#
# The layout scripts call these procedures with the setup margin that they
# aim at; the options that only this tool's repair_timing has stay here.
# -few_cells limits each step to a few cells, each of them timed, where a
# plain setup repair resized the whole top and added thousands of buffers.
# -skip_cell_moves keeps every cell that the repair does not change where
# it stands, so that on a routed layout only changed cells need new wires.

# On global routes, before the hold repair
proc repair_setup_global {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# On the routed and extracted layout, in the ECO stage
proc repair_setup_routed {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves
}
