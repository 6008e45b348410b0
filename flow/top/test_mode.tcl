# Test mode beside the main mode, from the clock tree on

# The test mode's constraints are read as a second mode with its own slow
# and fast scenes, so that every repair after the tree sees test-mode hold
# beside the main mode's setup and hold. In test mode the core and fabric
# trees both carry scan_clk, so paths between them, which are crossings in
# the main mode, are timed on one clock. Before the tree the test clock's
# port budgets have no arrival to count from, so the mode is left out
# there.

proc test_scenes {} {
  lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] shift_*
}

# The first mode that is named takes the place of the default one and
# loses its constraints, so the main mode is named first and its
# constraints are read again.
if {![llength [test_scenes]]} {
  set_mode func
  source flow/common/constraints.tcl
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_ss -mode shift -liberty $::env(LIBS_SS)
  define_scene shift_ff -mode shift -liberty $::env(LIBS_FF)
}
# Read the test mode's constraints; again after a change to the tree,
# since its port budgets count from the mean clock arrival
proc read_test_constraints {} {
  set_mode shift
  read_sdc -mode shift $::env(TEST_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}
read_test_constraints

# Write the test mode's slack beside a stage's summary
proc test_summary {out stage} {
  set lines {}
  foreach scene [test_scenes] {
    lappend lines [format "hold_wns_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    lappend lines [format "hold_tns_%s_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
    lappend lines [format "setup_wns_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $out/${stage}_hold_$scene.txt
  }
  set text [join $lines \n]
  puts "$stage: test mode\n$text"
  set channel [open $out/${stage}_summary.txt a]
  puts $channel $text
  close $channel
}
