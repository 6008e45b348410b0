# Slow and fast corners for a layout session

# Read each corner's libraries
# Setup closes at the slow corner and hold at both, so every repair after
# the clock tree sees the two together.
define_corners ss ff
foreach library $::env(LIBS_SS) {
  read_liberty -corner ss $library
}
foreach library $::env(LIBS_FF) {
  read_liberty -corner ff $library
}

# Wire values of the kit
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells that layout must not add
set_dont_use $::env(DONT_USE)
