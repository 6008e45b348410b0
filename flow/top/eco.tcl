# Top level timing ECO
#
# The routed top meets setup before this stage in the flow's own timing
# (layout K: +13.7 ps at SS), so the stage repairs what is left on the
# extracted wires: setup against the flat check's reference, a port that
# a repair left without its buffer, the slew into the engines and hold in
# both modes. It then routes the changed nets again, fills and extracts.
# The Makefile runs it twice, the second time on the first one's wires.

set out $::env(OUT)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $out/$from.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
source flow/top/test_mode.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Time the routed layout on its extracted wires
read_spef -corner ss $::env(ECO_SPEF_SS)
read_spef -corner ff $::env(ECO_SPEF_FF)
read_spef -corner shift_ss $::env(ECO_SPEF_SS)
read_spef -corner shift_ff $::env(ECO_SPEF_FF)
set block [ord::get_db_block]
set start [clock seconds]
set cells_before [design_cells]
set wns_before [sta::worst_slack -max -corner ss]
puts [format "eco: before, setup %.1f ps (TNS %.1f ps) at ss, hold %.1f ps at ss and %.1f ps at ff" \
  $wns_before [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]

# Hold the port paths to the flat check's port arrival.
# Port budgets count from the reference register that the constraints
# name, whose early and late arrivals carry the derates of its own clock
# path (layout L: 438.6 to 505.9 ps at the slow corner). The flat check
# counts them from the core clock's fixed arrival at the ports instead,
# which the flat reference stage writes. For this session every setup
# budget of the core clock's ports grows by the amount that the fixed
# arrival lies outside the register's, so that setup and hold repair both
# keep it, and the budgets are put back before the stage's own figures are
# written. An input is launched at the register's late arrival. An
# output's capture counts from the register's early arrival plus the
# credit for the clock path that it shares with the launching register,
# which the flat check does not give. That sum is at most the register's
# late arrival, so output budgets grow by the amount that the late arrival
# lies above the fixed one.
set channel [open $::env(FLAT_REFERENCE)]
set flat_arrival {}
foreach line [split [string trim [read $channel]] \n] {
  lassign $line flat_clock flat_corner arrival
  if {[string is double -strict $arrival]} {
    dict set flat_arrival $flat_clock $flat_corner $arrival
  }
}
close $channel
foreach {clock corner} {clk ss clk ff tck ff} {
  if {![dict exists $flat_arrival $clock $corner]} {
    error "eco: $::env(FLAT_REFERENCE) holds no arrival of $clock at $corner"
  }
}
write_sdc $out/${to}_budgets.sdc
set channel [open $out/${to}_budgets.sdc]
set budget_text [read $channel]
close $channel
set budgets {}
set hold_budgets {}
set references {}
foreach line [split $budget_text \n] {
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*-clock \[get_clocks \{clk\}\].*-max.*)$} $line -> command value rest]} {
    lappend budgets [list $command $value $rest]
  }
  if {[regexp {^set_output_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\].*-min.*(\[get_ports \{[^\}]+\}\])$} $line -> value ports]} {
    lappend hold_budgets [list $value $ports]
  }
  if {[regexp {\-clock \[get_clocks \{clk\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $pin 1
  }
}
if {![llength $budgets]} {
  error "eco: no setup budget of the core clock's ports in $out/${to}_budgets.sdc"
}

# Read the arrival at the register that the budgets name.
# A second search for the register nearest the mean can pick another one,
# which once gave 514.8 ps where the budgets counted from 507.2 ps.
if {[dict size $references] != 1} {
  error "eco: the core clock's budgets name [dict size $references] reference registers, not one"
}
set top_pin [lindex [dict keys $references] 0]
with_output_to_variable text {report_arrival -scene ss -digits 6 [get_pins $top_pin]}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> top_early top_late]} {
  error "eco: no clock arrival at the reference $top_pin"
}
set input_margin [expr {max(0.0, [dict get $flat_arrival clk ss] - $top_late) + 1.0}]
set output_margin [expr {max(0.0, $top_late - [dict get $flat_arrival clk ss]) + 1.0}]
puts [format "eco: reference %s at %.1f to %.1f ps, flat check's port arrival %.1f ps; input margin %.1f ps, output margin %.1f ps" \
  $top_pin $top_early $top_late [dict get $flat_arrival clk ss] $input_margin $output_margin]
proc set_budgets {input_add output_add} {
  foreach budget $::budgets {
    lassign $budget command value rest
    # With -add_delay the larger of the old and new budgets would stay
    set rest [string map {"-add_delay " ""} $rest]
    set add [expr {$command eq "set_input_delay" ? $input_add : $output_add}]
    eval [list $command [expr {$value + $add}]] $rest
  }
}
set_budgets $input_margin $output_margin
puts "eco: [llength $budgets] setup budgets of the core clock's ports raised"

# Hold the outputs to the fixed arrival at the fast corner too.
# An output's hold counts from the reference register's late arrival less
# the shared clock path, which lay 42 ps below the flat check's 333 ps for
# s_axis_tready at FF. A virtual clock at the fixed fast arrival adds the
# flat check's hold to every output. It is met at the slow corner by far,
# where the fixed arrival is later.
create_clock -name clk_ports_fast -period [get_property [get_clocks clk] period]
set_clock_latency -source [dict get $flat_arrival clk ff] [get_clocks clk_ports_fast]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) clk\n} $budget_text -> hold_uncertainty]} {
  error "eco: no hold uncertainty of clk in $out/${to}_budgets.sdc"
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_ports_fast]
foreach budget $hold_budgets {
  lassign $budget value ports
  set_output_delay $value -clock [get_clocks clk_ports_fast] -min -add_delay {*}[eval list $ports]
}
puts [format "eco: %d output hold budgets also against the fixed arrival of %.1f ps at ff, uncertainty %.1f ps" \
  [llength $hold_budgets] [dict get $flat_arrival clk ff] $hold_uncertainty]

# Hold the TAP inputs to tck's fixed arrival at the fast corner.
# Their budgets count from the register nearest the mean tck arrival,
# which lay 36 ps after the flat check's 125 ps at FF, so that tdi missed
# its hold there by 1.6 ps. The latency holds at the slow corner as well,
# where it overstates hold, and the 8 ns setup budget of tdi and tms
# leaves room for whatever delay the repair adds.
set tap_inputs {}
foreach line [split $budget_text \n] {
  if {[regexp {^set_input_delay ([-0-9.]+) -clock \[get_clocks \{tck\}\].*-min.*(\[get_ports \{[^\}]+\}\])$} $line -> value ports]} {
    lappend tap_inputs [list $value $ports]
  }
}
if {![llength $tap_inputs]} {
  error "eco: no hold budget of the TAP inputs in $out/${to}_budgets.sdc"
}
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) tck\n} $budget_text -> tap_uncertainty]} {
  error "eco: no hold uncertainty of tck in $out/${to}_budgets.sdc"
}
create_clock -name tck_ports_fast -period [get_property [get_clocks tck] period]
set_clock_latency -source [dict get $flat_arrival tck ff] [get_clocks tck_ports_fast]
set_clock_uncertainty -hold $tap_uncertainty [get_clocks tck_ports_fast]
foreach budget $tap_inputs {
  lassign $budget value ports
  set_input_delay $value -clock [get_clocks tck_ports_fast] -min -add_delay {*}[eval list $ports]
}
puts [format "eco: %d TAP input hold budgets also against the fixed arrival of %.1f ps at ff" \
  [llength $tap_inputs] [dict get $flat_arrival tck ff]]

# Free the rows and open an incremental route
remove_fillers
global_route -start_incremental

# Library cells of the same function and flavour in other drive strengths.
# The flavour is kept, so that the SLVT share stays what synthesis chose.
proc other_sizes {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(L|SL)$} $name -> base drive flavour]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set cell_name [get_name $cell]
    if {$cell_name eq $name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7" $cell_name]} continue
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $cell_name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes $cell_name
    }
  }
  lsort -unique $sizes
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Worst hold slack of the test mode's scenes
proc test_hold {} {
  tcl::mathfunc::min {*}[lmap scene [test_scenes] {sta::worst_slack -min -scene $scene}]
}

# Every cell's master and place, and every net's pins, so that the cells
# and nets that the repairs change are known
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set states [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $states
}
set cells_start [cell_states]
set nets_start [net_states]

# Cells that are new, resized or moved since the stage began
proc changed_cells {} {
  set changed {}
  dict for {name state} [cell_states] {
    if {![dict exists $::cells_start $name] || [dict get $::cells_start $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalize the changed cells alone.
# Every other cell is locked, so that only new, resized and moved cells
# move and the rest of the routing stays.
proc legalize {} {
  set changed {}
  foreach name [changed_cells] {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Delay the clock of each held scan crossing's lockup latch.
# The latch beside a south-row engine's pin takes an earlier leaf than the
# flop in the horizontal spine that feeds it across a middle-row engine,
# and the crossing must reach the latch before it opens half a period
# after the flop launches. At a placement density of 0.56 the crossing
# met by 4.0 ps on the extracted wires, at 0.55 by 56.5 ps. Each BUFx2 on
# the latch's clock pin gives the crossing about 25 ps and takes as much
# from the latch's own path into the engine. Enough go in to bring the
# crossing to 30 ps, as long as the latch's path keeps 30 ps. A latch that
# borrows time reads 0 ps here. The second round sees the first round's
# buffers on its extracted wires.
proc slow_slack {pin} {
  with_output_to_variable text {report_checks -through $pin -scene ss -path_delay max -format end}
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "eco: no setup path through [get_full_name $pin]"
  }
  return $slack
}
set latch_cells 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_engine_* [$inst getName]]} continue
  if {![[[$inst findITerm D] getNet] isDoNotTouch]} continue
  set crossing [slow_slack [get_pins [$inst getName]/D]]
  set onward [slow_slack [get_pins [$inst getName]/Q]]
  set count [expr {max(0, min(3, int(ceil((30.0 - $crossing) / 25.0)), int(floor(($onward - 30.0) / 25.0))))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name latch_clock_delay -net_name latch_clock_delay
  }
  incr latch_cells $count
  puts [format "eco: %s, crossing %.1f ps, onward %.1f ps, %d clock delay buffers" [$inst getName] $crossing $onward $count]
}
legalize

# Repair setup on the extracted wires.
# The routed top meets setup before this stage in the flow's own timing,
# so the repair takes only the last endpoints that the extracted wires or
# the raised budgets leave short, and aims 1 ps above zero to leave room
# for the wires of the new route. The tool's settings are in the setup
# repair hook.
source $::env(SETUP_REPAIR)
repair_setup_routed 1.0
legalize
puts [format "eco: setup repair, setup %.1f ps (TNS %.1f ps) at ss, %d cells changed so far" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] [llength [changed_cells]]]

# Put a buffer back at every data port that a repair left without one.
# The setup repairs after placement may take out a port's buffer, so that
# the port meets logic directly. Clock ports keep the tree's buffers.
set port_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk tck scan_clk}} continue
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    set bare [expr {$driver ne "NULL" && ![is_buffer [$driver getInst]]}]
  }
  if {!$bare} continue
  insert_buffer -net [$bterm getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer
  incr port_cells
}
legalize
puts "eco: $port_cells port buffers put back"

# Size up the drivers of engine inputs with a high slew.
# The input nets of the south-row engines cross a middle-row engine on M7
# and take no buffer, since placement holds them. Sign-off's extraction
# read their slew up to 1.54 times the flow's (334.7 against 218.0 ps at
# the worst pin, limit 319.8 ps), so each driver whose pin passes 185 ps
# here takes the next larger drive of its kind until it is below, or
# until it has none.
set slew_bar 185.0
set slew_cells 0
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "jpe_engine"} continue
  set engine [$block findInst [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[pin_slew $pin] <= $slew_bar} continue
    set net [[$engine findITerm [get_name $pin]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set current [[$inst getMaster] getName]
    set larger {}
    foreach name [other_sizes $inst] {
      set area [get_property [lindex [get_lib_cells */$name] 0] area]
      if {$area > [get_property [lindex [get_lib_cells */$current] 0] area]} {
        lappend larger [list $area $name]
      }
    }
    foreach choice [lsort -real -index 0 $larger] {
      if {[pin_slew $pin] <= $slew_bar} break
      replace_cell [$inst getName] [lindex $choice 1]
    }
    if {[[$inst getMaster] getName] ne $current} {
      incr slew_cells
    }
    puts [format "eco: %s slew %.1f ps, driver %s %s to %s" [get_full_name $pin] [pin_slew $pin] \
      [$inst getName] $current [[$inst getMaster] getName]]
  }
}
legalize
puts "eco: $slew_cells drivers of engine inputs sized up for slew"

# Repair hold on the routed wires, in both modes.
# The detailed route moves hold by some picoseconds from the global
# routes that the last hold repair saw. The repair keeps setup, and each
# cell that it adds or resizes is legalized with the others locked and
# routed again below.
set hold_before [list [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [test_hold]]
repair_timing -hold -hold_margin 3
legalize
puts [format "eco: hold repair, %d cells changed so far; hold before %.1f, %.1f and %.1f ps, after %.1f, %.1f and %.1f ps (ss, ff, test)" \
  [llength [changed_cells]] {*}$hold_before [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [test_hold]]

# Remove the wires of every net on a changed cell, and of every net whose
# pins changed
set changed [changed_cells]
set touched_nets {}
foreach name $changed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
dict for {name pins} [net_states] {
  if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells changed, [dict size $touched_nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/${to}_congestion.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $out/${to}_drc.rpt \
  -verbose 1

# Count the violations that the router left
source flow/common/router_report.tcl
set violations [router_violations $out/${to}_drc.rpt]
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $out/${to}_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again, as the final stage does
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction
write_db $out/$to.odb
write_def $out/$to.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out/$to.v
puts "eco: wrote $out/$to.odb, $out/$to.def and $out/$to.v"

# Measure the scan chains' wire against all signal wire
source flow/common/scan_wire.tcl
set scan_share [lindex [scan_wire_share $block] 2]

# Put the port budgets back
set_budgets 0.0 0.0

# Extract the routed wires and time both corners.
# The kit has one set of extraction rules, so the two corners' files are
# the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${to}_ss.spef
file copy -force $out/${to}_ss.spef $out/${to}_ff.spef
read_spef -corner ss $out/${to}_ss.spef
read_spef -corner ff $out/${to}_ff.spef
read_spef -corner shift_ss $out/${to}_ss.spef
read_spef -corner shift_ff $out/${to}_ff.spef
set cells_added [expr {[design_cells] - $cells_before}]
stage_summary $out $to [list scan_wire_pct [format %.2f $scan_share]]
test_summary $out $to
puts [format "eco: after, setup %.1f ps (TNS %.1f ps) at ss, hold %.1f ps at ss and %.1f ps at ff" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
puts "eco: $cells_added cells added, [llength $changed] changed, $violations router violations, [expr {[clock seconds] - $start}] s"
