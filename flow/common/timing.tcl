# Timing setup for a layout session

# Read the slow corner's libraries
foreach library $::env(LIBS) {
  read_liberty $library
}

# Wire values of the kit
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells that layout must not add
set_dont_use $::env(DONT_USE)
