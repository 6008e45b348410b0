# Engine fill and final database

set out $::env(OUT)
set stage 8_final
set routed $out/7_route.odb
if {[info exists ::env(FINAL_STAGE)]} {
  set stage $::env(FINAL_STAGE)
  set routed $::env(FINAL_ROUTED)
}
read_db $routed
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl

# Fill every gap in the rows
# Plain fillers of both flavours, because decap cells placed after routing
# can break spacing to the wires above them, and the placer matches the
# filler's threshold implant to its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist
# They are written before extraction, which drops the router's patches.
write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/$stage.v
puts "final: wrote $out/$stage.odb, $out/$stage.def and $out/$stage.v"

# Fail on signal wiring on M1, which holds only cell pins and rails
# The DEF is read, since it lists every routed segment and patch by layer.
set m1_nets {}
set in_nets 0
set channel [open $out/$stage.def]
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {^- (\S+)} $line -> name]} {
    set net $name
  } elseif {$in_nets && [regexp {(ROUTED|NEW) M1 \( [^)]* \) (\(|RECT)} $line]} {
    lappend m1_nets $net
  }
}
close $channel
set m1_nets [lsort -unique $m1_nets]
if {[llength $m1_nets] > 0} {
  error "final: [llength $m1_nets] signal nets have metal on M1, first [lrange $m1_nets 0 4]"
}
puts "final: no signal metal on M1"

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$stage.spef
read_spef $out/$stage.spef
stage_summary $out $stage
