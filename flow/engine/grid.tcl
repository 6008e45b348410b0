# Engine power grid

set out $::env(OUT)
read_db $out/1_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 feed vertical M5 straps, and horizontal M6 straps carry
# the supply to the block pins. Every M6 strap is a pin, so the top can drop
# vias from its M7 straps anywhere over the engine.
define_pdn_grid -name core -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.312
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.516
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The M5 straps cross the macros and pick up their M4 supply rails.
define_pdn_grid -name macros -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $out/2_grid.odb
puts "grid: wrote $out/2_grid.odb"
