# Top level clock tree

set out $::env(OUT)
read_db $out/4_place.odb
source flow/common/corners.tcl
source flow/common/constraints.tcl
source flow/common/summary.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
set before [design_cells]

# Build the core, fabric and TAP trees.
# The core tree reaches from the inner corner to both ends of the L. Each
# engine's clock pin counts with the insertion delay that its timing view
# gives, so the tree starts the engines early by that much.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30
detailed_placement
set clock_cells [expr {[design_cells] - $before}]
puts "cts: $clock_cells clock cells added"

# Time the ports against the built tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Start each engine's registers at the top registers' mean arrival.
# An engine's registers take the clock at its pin's arrival plus the
# mean arrival inside the engine, which the view's clock file gives for
# each slew at the pin. Where the tree builder leaves an engine's pin
# differs from one layout to the next, so the two means are measured
# here, at the slow corner on placement estimates, and a buffer goes
# ahead of an engine's pin only where it brings the engine's registers
# nearer the top's mean. On layout J, which had one buffer on each pin
# by a fixed rule (half the gap between the view's latest insertion and
# its mean), these estimates read the engines 31 ps after the top's
# registers and the routed wires 29 ps after (flat timing's reference
# lay 24 ps later than the top's), while both means read about 30 ps
# above the routed ones. Layout K takes no buffer: the estimates put the
# engines from 16 ps before to 7 ps after the top's mean, and flat
# timing's reference lay 5 ps before the top's.
set channel [open $::env(ENGINE_CLOCK)]
set engine_means {}
foreach {key slew mean view count} [read $channel] {
  lappend engine_means $slew $mean
}
close $channel
proc engine_mean {slew} {
  lassign [lrange $::engine_means 0 3] slew0 mean0 slew1 mean1
  foreach {next_slew next_mean} [lrange $::engine_means 4 end] {
    if {$slew <= $slew1} break
    lassign [list $slew1 $mean1 $next_slew $next_mean] slew0 mean0 slew1 mean1
  }
  expr {$mean0 + ($mean1 - $mean0) * ($slew - $slew0) / ($slew1 - $slew0)}
}
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc top_mean {} {
  ::clock_arrival::mean [dict get [::clock_arrival::sinks clk] ss]
}
set engine_pins [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq "jpe_engine" ? [get_pins -of_objects $cell -filter "name == clk"] : [continue]}
}]
set engine_delay_cells 0
set top [top_mean]
foreach pin $engine_pins {
  set count 0
  set engine [expr {[slow_arrival $pin] + [engine_mean [get_property $pin slew_max_rise]]}]
  while {$engine < $top && $count < 4} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name engine_clock_delay -net_name engine_clock_delay]
    detailed_placement
    estimate_parasitics -placement
    set later [expr {[slow_arrival $pin] + [engine_mean [get_property $pin slew_max_rise]]}]
    if {abs($later - $top) >= abs($engine - $top)} {
      # The buffer overshoots: put the pin back on its leaf
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      set iterm [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] findITerm clk]
      $iterm disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      break
    }
    set engine $later
    incr count
  }
  incr engine_delay_cells $count
  puts [format "cts: %s, %d delay buffers, engine registers at %.1f ps against the top's %.1f ps" \
    [get_full_name $pin] $count $engine $top]
}
report_clock_skew > $out/5_cts_skew.txt
report_clock_latency -include_internal_latency > $out/5_cts_latency.txt
stage_summary $out 5_cts_tree [list clock_cells $clock_cells engine_delay_cells $engine_delay_cells]

# Buffer the test clock port.
# The port buffering at placement leaves out scan_clk, which the main
# mode holds at 0, so its buffer is placed here, before the test mode is
# timed.
set port_buffer [insert_buffer -net scan_clk -buffer_cell BUFx12f_ASAP7_75t_L \
  -buffer_name scan_clk_port -net_name scan_clk_port]
puts "cts: scan_clk port buffer [get_full_name $port_buffer]"

# Repeat the test clock on its way across the L.
# The port is on the west edge and the core multiplexer at the inner
# corner, about 230 um away, where one buffer's wire breaks the slew
# limit. Loads more than 110 um from their driver get a repeater halfway
# to them, again down the line until none is that far.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set net [[[[ord::get_db_block] findInst [get_full_name $port_buffer]] findITerm Y] getNet]
set repeaters 0
while {$repeaters < 4} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [pin_place $driver] x0 y0
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_place $iterm] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > 110.0} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set far_x [expr {$far_x + $x1}]
      set far_y [expr {$far_y + $y1}]
    }
  }
  if {![llength $far]} break
  set x [expr {($x0 + $far_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($y0 + $far_y / [llength $far]) / 2.0 / $dbu}]
  set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far -location [list $x $y] \
    -buffer_name scan_clk_repeat -net_name scan_clk_repeat]
  incr repeaters
  puts [format "cts: scan_clk repeater %s at %.1f %.1f um for %d loads" [get_full_name $repeater] $x $y [llength $far]]
  set net [[[[ord::get_db_block] findInst [get_full_name $repeater]] findITerm Y] getNet]
}
detailed_placement

# Time the test mode beside the main mode
source flow/top/test_mode.tcl
estimate_parasitics -placement

# Mean test-mode clock arrival of the core and the fabric registers.
# The main mode tells which tree each register hangs on; in test mode
# both carry scan_clk.
proc tree_pins {clock} {
  lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {get_full_name $pin}
}
proc test_tree_mean {arrivals pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      set sum [expr {$sum + [dict get $arrivals $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no test-mode arrival at the registers of a tree"
  }
  expr {$sum / $count}
}
proc test_means {core_pins fabric_pins} {
  set_mode shift
  set found [::clock_arrival::sinks scan_clk]
  set_mode func
  set arrivals {}
  dict for {pin time} [dict get $found shift_ss] {
    dict set arrivals [get_full_name $pin] $time
  }
  list [test_tree_mean $arrivals $core_pins] [test_tree_mean $arrivals $fabric_pins]
}
set core_pins [tree_pins clk]
set fabric_pins [tree_pins hclk]
lassign [test_means $core_pins $fabric_pins] core_mean fabric_mean
puts [format "cts: test-mode mean arrival at ss, core %.1f ps (%d registers), fabric %.1f ps (%d registers)" \
  $core_mean [llength $core_pins] $fabric_mean [llength $fabric_pins]]

# Delay the fabric tree in test mode to the core tree's mean arrival.
# The fabric tree is shorter than the core tree, which spans the L and
# starts the engines early by their own insertion delay. The buffers go on
# the fabric multiplexer's test-clock input alone, so the main mode's
# clocks keep their trees, and paths between the two trees, crossings in
# the main mode, start near equal clocks in test mode. The chain stops
# within half a buffer of the mean.
set chain_pin [get_pins u_fabric_clock_mux.u_mux_cell/B1]
unset_dont_touch [get_cells u_fabric_clock_mux.u_mux_cell]
set chain_cells 0
set gap [expr {$core_mean - $fabric_mean}]
while {$gap > 8.0 && $chain_cells < 60} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $chain_pin \
    -buffer_name scan_clk_fabric_delay -net_name scan_clk_fabric_delay
  incr chain_cells
  if {$chain_cells % 4 == 0 || $gap < 80.0} {
    detailed_placement
    estimate_parasitics -placement
    lassign [test_means $core_pins $fabric_pins] core_mean fabric_mean
    set gap [expr {$core_mean - $fabric_mean}]
    puts [format "cts: %d delay buffers, fabric %.1f ps against core %.1f ps" $chain_cells $fabric_mean $core_mean]
  }
}
set_dont_touch [get_cells u_fabric_clock_mux.u_mux_cell]
detailed_placement
estimate_parasitics -placement
lassign [test_means $core_pins $fabric_pins] core_mean fabric_mean
puts [format "cts: test-mode fabric delay of %d buffers, mean arrival at ss core %.1f ps, fabric %.1f ps" \
  $chain_cells $core_mean $fabric_mean]
read_test_constraints
test_summary $out 5_cts_tree

# Repair setup at the slow corner, then hold at both corners.
# The hold margin covers the few picoseconds that flat timing finds at
# the engine pins beyond what the engine's views give.
set before [design_cells]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
set repair_cells [expr {[design_cells] - $before}]
puts "cts: $repair_cells cells added by repair"

# Report both corners and the test mode
estimate_parasitics -placement
stage_summary $out 5_cts [list clock_cells $clock_cells repair_cells $repair_cells \
  test_delay_cells $chain_cells test_core_mean_ps [format %.1f $core_mean] test_fabric_mean_ps [format %.1f $fabric_mean]]
test_summary $out 5_cts

write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
