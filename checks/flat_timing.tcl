# Flat timing across the hierarchy

source checks/flat_setup.tcl
set report $::env(REPORT)

# Write the worst paths of the mode and corner
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
puts "flat_timing: paths in $report"

# Judge setup and hold slack
set label ${mode}_$corner
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "FIGURE flat_setup_wns_ps_%s %.1f" $label $setup]
puts [format "FIGURE flat_setup_tns_ps_%s %.1f" $label [sta::total_negative_slack -max]]
puts [format "FIGURE flat_hold_wns_ps_%s %.1f" $label $hold]
puts [format "FIGURE flat_hold_tns_ps_%s %.1f" $label [sta::total_negative_slack -min]]
set estimate [expr {$propagated ? "" : ", ideal clocks"}]
if {$setup < 0 || $hold < 0} {
  puts [format "flat_timing: FAIL %s, setup %.1f ps, hold %.1f ps%s" $label $setup $hold $estimate]
  exit 1
}
puts [format "flat_timing: PASS %s, setup %.1f ps, hold %.1f ps%s" $label $setup $hold $estimate]
