# Stage summary

# Count the logic cells, leaving out taps, fill and macros
proc design_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

# Count the logic cells and their SLVT share, and sum the cell and macro
# areas in um2. Counts leave out taps, fill and macros, and the cell area
# leaves out fill and macros but takes the taps, whose area is also given
# apart.
proc cell_census {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set taps 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  dict create cells $cells slvt $slvt taps $taps cell_area $cell_area tap_area $tap_area macro_area $macro_area
}

# Write the slack at both corners, the cell counts and the worst paths
# Setup is read at the slow corner and hold at both. Extra figures come
# as name and value pairs.
proc stage_summary {out stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set census [cell_census]
  dict with census {}
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set lines {}
  lappend lines [format "setup_wns_ss_ps %.1f" [sta::worst_slack -max -corner ss]]
  lappend lines [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -max -corner ss]]
  lappend lines [format "hold_wns_ss_ps %.1f" [sta::worst_slack -min -corner ss]]
  lappend lines [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -corner ff]]
  lappend lines [format "hold_tns_ff_ps %.1f" [sta::total_negative_slack -min -corner ff]]
  lappend lines "cells $cells"
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach {name value} $extra {
    lappend lines "$name $value"
  }
  set text [join $lines \n]
  puts "$stage: summary\n$text"
  set channel [open $out/${stage}_summary.txt w]
  puts $channel $text
  close $channel

  report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/${stage}_paths.txt
  report_checks -path_delay min -corner ff -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/${stage}_hold_ff.txt
  report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 > $out/${stage}_hold_ss.txt
}
