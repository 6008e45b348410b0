# Synthesis script

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synthesis: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synthesis: $top into $out"

# Read the libraries, slow corner first for its units
read_liberty {*}[setting SYNTH_LIBS]
set_dont_use [setting SYNTH_DONT_USE]
read_lef {*}[setting SYNTH_LEFS]
set_thread_count [setting THREADS 8]

# Price SLVT cells 6% above their area, half again the default, which
# keeps them near a fifth of the cells and leaves layout room under the
# quarter that the specification allows
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.06]]

# Tie cells from the main flavour
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# Name the sources, leaving hardened blocks as black boxes
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOX none] {
  if {$box ne "none"} {
    lappend rtl_options -blackbox $box
  }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]

# Name the resets, so that registers are judged from their reset state
set_reset_inputs [setting SYNTH_RESETS]

# Keep every register as written, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the constraints of the main mode
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Keep the instantiated clock gates as they are
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Keep the instantiated cells of the clock multiplexers as they are
set muxes [get_cells -hierarchical -quiet {*u_mux_cell *u_select_cell}]
puts "synthesis: [llength $muxes] clock multiplexer cells kept"
if {[llength $muxes] > 0} {
  set_dont_touch $muxes
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Write the netlist and the records
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -fields {fanout} > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
puts "synthesis: netlist $out/$top.v"
