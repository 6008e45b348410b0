# Placed level netlist and parasitics

set design $::env(DESIGN)
set prefix $::env(EXPORT)
puts "export: $design"

# Read the database with the slow corner's libraries
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the netlist without taps, fill and decaps, which have no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $prefix.v
puts "export: wrote $prefix.v"

# Write the placement estimate of the wires
# A routed database gets the flow's own extraction instead, so this file
# stands in for parasitics only until the level is routed.
estimate_parasitics -placement -spef_file $prefix.spef
puts "export: wrote $prefix.spef"
