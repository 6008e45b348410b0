# Top level placement

set out $::env(OUT)
read_db $out/3_spares.odb
source flow/common/timing.tcl
source flow/common/constraints.tcl
source flow/common/summary.tcl

# Keep the clock multiplexers as synthesis left them.
# Repair once cloned the fabric multiplexer, and the clone carried most of
# the fabric tree past the test-mode delay chain on the original.
set_dont_touch [get_cells {u_core_clock_mux.u_mux_cell u_core_clock_mux.u_select_cell
  u_fabric_clock_mux.u_mux_cell u_fabric_clock_mux.u_select_cell}]

# Keep top signals on M1 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Find the engines by their master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_engine"} {
    lappend engines $inst
  }
}
set engine_boxes [lmap inst $engines {$inst getBBox}]

# Keep logic out of the plain channels.
# Each channel carries the pins of the engines beside it, and global
# routing overflows there once the placer fills it with flops, so soft
# blockages send the logic to the spines.
set channels 0
foreach first $engine_boxes {
  foreach second $engine_boxes {
    set gap_x [expr {([$second xMin] - [$first xMax]) / double($dbu)}]
    set gap_y [expr {([$second yMin] - [$first yMax]) / double($dbu)}]
    if {$gap_x > 0 && $gap_x <= 12.0 && [$second yMin] == [$first yMin]} {
      create_blockage -soft -region [list [expr {[$first xMax] / double($dbu)}] [expr {[$first yMin] / double($dbu)}] \
        [expr {[$second xMin] / double($dbu)}] [expr {[$first yMax] / double($dbu)}]]
      incr channels
    }
    if {$gap_y > 0 && $gap_y <= 12.0 && [$second xMin] == [$first xMin]} {
      create_blockage -soft -region [list [expr {[$first xMin] / double($dbu)}] [expr {[$first yMax] / double($dbu)}] \
        [expr {[$first xMax] / double($dbu)}] [expr {[$second yMin] / double($dbu)}]]
      incr channels
    }
  }
}
puts "place: soft blockages over $channels channel sections"

# Keep logic out of the top 60 um of the vertical spine.
# The south trunk and the results of the five northern engines run down
# it from the inner corner, and once the clock tree is in, they and the
# wiring of cells placed there overfill its vertical tracks.
source $out/geometry.tcl
set spine_foot [expr {[lindex $row_y 1] + $engine_height - 60.0}]
create_blockage -soft -region [list $notch_x $spine_foot [lindex $column_x 2] [expr {[lindex $row_y 1] + $engine_height}]]

# Keep cells out of the two rows under the notch.
# Their rail reaches the grid from below only, and the clock root buffer
# and the clock port's input buffer there read 14.3 mV of VSS drop (2.04%,
# limit 2%) against 8.5 mV one row pair lower.
# The rows' tap and end cells stay, so the blockage spans the gaps
# between them.
set band_bottom [expr {$notch_y - 0.54}]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) > $band_bottom + 0.01 && [$box yMin] / double($dbu) < $notch_y - 0.01
      && [$box xMax] / double($dbu) > $notch_x} {
    lappend fixed_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set cursor $notch_x
set band_blockages 0
foreach span [lsort -real -index 0 $fixed_spans] {
  lassign $span span_left span_right
  if {$span_left - $cursor > 0.2} {
    create_blockage -region [list $cursor $band_bottom $span_left $notch_y]
    incr band_blockages
  }
  set cursor [expr {max($cursor, $span_right)}]
}
if {$die_width - $cursor > 0.2} {
  create_blockage -region [list $cursor $band_bottom $die_width $notch_y]
  incr band_blockages
}
puts "place: $band_blockages blockages in the two rows under the notch, around [llength $fixed_spans] fixed cells"

# Find the flops of one register by name, as bit and instance pairs
# taken from the bits FIRST to LAST of its flattened vector
proc register_bits {block pattern first last} {
  set bits {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      if {$index >= $first && $index <= $last} {
        lappend bits [list [expr {$index - $first}] $inst]
      }
    }
  }
  return $bits
}

# Return the output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Fix a register's flops in a band of rows, bit 0 to the west, for global
# placement, with PITCH um of row for each flop. Returns the band's height
# in um. A pitch of 1.4 um fills the rows with the 1.35 um flops. With
# 2.8 um, the gate that drives each flop's D input alone (its load mux)
# and the inverter on its QN output are fixed beside it, so that a bus
# reaches every band that it feeds at the bit's own place.
proc place_band {bits left width top {pitch 1.4}} {
  global dbu datapath
  set count [llength $bits]
  set rows [expr {int(ceil($count * $pitch / $width))}]
  foreach entry $bits {
    lassign $entry index inst
    set x [expr {$left + ($index + 0.5) * $width / $count}]
    set y [expr {$top - ($index % $rows + 1) * 0.27}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend datapath $inst
    if {$pitch < 2.8} continue
    set net [[$inst findITerm D] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
    set gate [$driver getInst]
    if {[[$gate getMaster] isBlock] || [string match SDF* [[$gate getMaster] getName]]} continue
    $gate setLocation [expr {round(($x + 1.4) * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus FIRM
    lappend datapath $gate
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
        $load setLocation [expr {round(($x + 2.05) * $dbu)}] [expr {round($y * $dbu)}]
        $load setPlacementStatus FIRM
        lappend datapath $load
        break
      }
    }
  }
  return [expr {$rows * 0.27}]
}
set datapath {}

# Lay the input pipeline out as a datapath under the notch.
# The stream enters east of the inner corner, and its 256-bit stages
# (stream_rx, the program staging register, dispatch and both trunks)
# stand in bands there, so that the buses run straight from stage to
# stage and only the west trunk crosses the horizontal spine westward.
set top [expr {$notch_y - 2.0}]
foreach {pattern first last} {
  u_stream_rx.skid_data* 0 255
  u_stream_rx.beat_data* 0 255
  u_prog_cdc.staging* 0 255
  u_dispatch.out_data* 0 255
  u_broadcast.trunk_data* 0 255
  u_broadcast.trunk_data* 256 511
} {
  set height [place_band [register_bits $block $pattern $first $last] [expr {$notch_x + 2.0}] 100.0 $top]
  set top [expr {$top - $height - 1.35}]
}
puts [format "place: input datapath in the spine from y %.1f to %.1f um" $top [expr {$notch_y - 2.0}]]
set datapath_bottom $top

# Stand the output stage over the stream-out pins at the foot of the
# vertical spine. The two entries of the output skid buffer reach the pins
# through the output multiplexer within 300 ps after the sink's budget, so
# they may not stretch up the spine after the collection logic. The data
# bits of both entries stand in two bands, bit i of each over pin i, and
# each flop keeps its load mux beside it, or every data, feedback and
# enable wire crosses the band's edge.
set spine_left [expr {$notch_x + 2.5}]
set spine_right [expr {[lindex $column_x 2] - 2.5}]
set bottom 1.35
# Each entry's body holds the 256 data bits and then the 8 null flags, so
# the second entry's data starts at bit 264.
foreach first {0 264} {
  set bits [register_bits $block u_row_pack.entry_body* $first [expr {$first + 255}]]
  if {[llength $bits] != 256} {
    error "place: [llength $bits] output stage flops from bit $first, not 256"
  }
  set height [expr {ceil([llength $bits] * 2.8 / ($spine_right - $spine_left)) * 0.27}]
  place_band $bits $spine_left [expr {$spine_right - $spine_left}] [expr {$bottom + $height}] 2.8
  set bottom [expr {$bottom + $height + 0.54}]
}
puts [format "place: output stage in the vertical spine from y 1.4 to %.1f um" $bottom]

# Put every engine's input registers in a band over its data pins, 30 um
# wider than the pins. Each flop keeps its load mux and inverter beside it.
# The bands of one column stand together at the middle of the horizontal
# spine, north-row engine first, so that each trunk bit meets them at one
# place and stays one net: bands at the two edges of the spine, or muxes
# left free, split each trunk bit into a buffered branch for each band.
# The buses of the outer south-row engines run north to south on M7 over
# the middle-row engines and drop into the 12 um channel at the pins. The
# south engine beside the vertical spine is fed from the channel instead,
# because every bus bound west crosses its column's spine section.
set spine_bottom [expr {[lindex $row_y 1] + $engine_height + 2.0}]
set spine_top [expr {$notch_y - 2.0}]
set held_engines {}
set columns [dict create]
foreach inst $engines {
  regexp {\[(\d+)\\?\]} [$inst getName] -> engine
  set pin_left Inf
  set pin_right -Inf
  foreach iterm [$inst getITerms] {
    if {[string match in_data* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set pin_left [expr {min($pin_left, [$box xMin] / double($dbu))}]
      set pin_right [expr {max($pin_right, [$box xMax] / double($dbu))}]
    }
  }
  set engine_box [$inst getBBox]
  set band_left [expr {max($pin_left - 15.0, [$engine_box xMin] / double($dbu) + 2.0)}]
  set band_right [expr {min($pin_right + 15.0, [$engine_box xMax] / double($dbu) - 2.0)}]
  set width [expr {$band_right - $band_left}]
  set bits [register_bits $block u_broadcast.engine_data* [expr {256 * $engine}] [expr {256 * $engine + 255}]]
  set height [expr {ceil([llength $bits] * 2.8 / $width) * 0.27}]
  set engine_y [expr {[$engine_box yMin] / double($dbu)}]
  set beside_spine [expr {abs([$engine_box xMax] / double($dbu) - $notch_x) < 1.0}]
  if {$engine_y >= $notch_y - 1.0} {
    set rank 0
  } elseif {$engine_y >= [lindex $row_y 1] - 1.0} {
    set rank 2
  } elseif {$beside_spine} {
    set rank channel
  } else {
    set rank 1
    lappend held_engines $inst
  }
  set entry [list $rank $engine $bits $band_left $band_right $height $pin_right]
  if {$rank eq "channel"} {
    set top [expr {ceil(([$engine_box yMax] / double($dbu) + 2.0) / 0.27) * 0.27 + 0.27 + $height}]
    dict lappend columns channel_$engine [list $top $entry]
  } else {
    dict lappend columns [$engine_box xMin] [list 0 $entry]
  }
}

# Stack each column's bands about the middle of the spine, below the
# input datapath where they share its width
foreach {column entries} $columns {
  set entries [lsort -index {1 0} $entries]
  if {[string match channel_* $column]} {
    set top [lindex $entries 0 0]
  } else {
    set stack 0.0
    foreach item $entries {
      set stack [expr {$stack + [lindex $item 1 5] + 0.54}]
    }
    set top [expr {ceil((($spine_top + $spine_bottom + $stack) / 2) / 0.27) * 0.27}]
    set first [lindex $entries 0 1]
    if {[lindex $first 4] > $notch_x && [lindex $first 3] < $notch_x + 102.0} {
      set top [expr {min($top, floor(($datapath_bottom - 0.27) / 0.27) * 0.27)}]
    }
  }
  foreach item $entries {
    lassign [lindex $item 1] rank engine bits band_left band_right height pin_right
    place_band $bits $band_left [expr {$band_right - $band_left}] $top 2.8
    foreach pattern {u_broadcast.engine_bytes* u_broadcast.engine_prog_address*} {
      place_band [register_bits $block $pattern [expr {6 * $engine}] [expr {6 * $engine + 5}]] \
        [expr {$pin_right - 2.0}] 4.0 [expr {$top - $height - 0.27}]
    }
    puts [format "place: engine %d input registers from x %.1f to %.1f um, y %.1f to %.1f um" \
      $engine $band_left $band_right [expr {$top - $height}] $top]
    set top [expr {$top - $height - 0.54}]
  }
}

# Keep repairs off the input nets of the south-row engines fed from the
# horizontal spine. Each runs from its flop there over a middle-row engine
# on M7, where no buffer can stand, and a buffer placed beside the engine
# would pull the net into the spines.
set held_nets {}
set held_drivers [dict create]
foreach inst $held_engines {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![string match in_* [[$iterm getMTerm] getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [[$driver getInst] getMaster]
    set nets [list $net]
    if {[regexp {^(INV|BUF)} [$cell getName]]} {
      set input [lindex [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      set flop [driver_of [$input getNet]]
      if {$flop eq "NULL" || ![string match SDFH* [[[$flop getInst] getMaster] getName]]} continue
      set box [$iterm getBBox]
      dict lappend held_drivers $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$driver getInst]]
    } elseif {![string match SDFH* [$cell getName]]} {
      continue
    }
    foreach held $nets {
      set_dont_touch [get_nets [$held getName]]
      lappend held_nets [$held getName]
    }
  }
}
puts "place: [llength $held_nets] input nets of [llength $held_engines] south-row engines kept unbuffered"

# Stand each held net's driver at the foot of the spine, over its pin.
# Sign-off's extraction lumps the resistance of these nets, and read their
# slew up to 337 ps against 320 ps with the drivers beside their flops in
# the middle of the spine, up to 30 um east or west of the pins (wires of
# 205 to 237 um). From the foot the wire runs 186 um straight down, and
# the slew of an unbuffered wire grows with the square of its length. The
# inverters fill rows upward from the foot, each within 1 um of its pin.
# The net from the flop to its inverter is not held: repair may buffer it,
# and a scan chain that joins the flop's output there gets buffered too
# (held, one such branch of 200 um read 604 ps of slew at sign-off).
set foot [expr {ceil($spine_bottom / 0.27) * 0.27}]
dict for {inst drivers} $held_drivers {
  set row_ends {}
  foreach entry [lsort -real -index 0 $drivers] {
    lassign $entry pin_x driver
    set width [expr {[[$driver getMaster] getWidth] / double($dbu)}]
    set want [expr {$pin_x - $width / 2.0}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] + 0.054 > $want + 1.0} {
      incr row
    }
    set x [expr {$row < [llength $row_ends] ? max($want, [lindex $row_ends $row] + 0.054) : $want}]
    set x [expr {ceil($x / 0.054) * 0.054}]
    if {$row < [llength $row_ends]} {
      lset row_ends $row [expr {$x + $width}]
    } else {
      lappend row_ends [expr {$x + $width}]
    }
    $driver setPlacementStatus PLACED
    $driver setLocation [expr {round($x * $dbu)}] [expr {round(($foot + $row * 0.27) * $dbu)}]
    $driver setPlacementStatus FIRM
    lappend datapath $driver
  }
  puts [format "place: %d drivers of %s at the foot of the spine in %d rows from y %.2f um" \
    [llength $drivers] [$inst getName] [llength $row_ends] $foot]
}

# Stand each stream port's reset synchronizer at its pin, over the output
# stage or in the free rows above the input datapath.
# Its last stage gates the port's ready or valid within the port's output
# budget. Left free, the placer kept both by the rst_n pin, 395 um from
# m_axis_tvalid, and that path missed by 78 ps at global route.
foreach {synchronizer port} {u_stream_in_reset_sync s_axis_tready u_stream_out_reset_sync m_axis_tvalid} {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set south [expr {$pin_y < $notch_y / 2.0}]
  set y [expr {$south ? $bottom + 0.27 : $notch_y - 0.81}]
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match "$synchronizer.stages*" [$inst getName]]} continue
    $inst setLocation [expr {round(ceil($pin_x / 0.054) * 0.054 * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend datapath $inst
    set y [expr {$south ? $y + 0.27 : $y - 0.27}]
    incr placed
  }
  if {$placed != 2} {
    error "place: $placed flops of $synchronizer, not 2"
  }
  puts [format "place: %s at %s, x %.1f um" $synchronizer $port $pin_x]
}

# Place the cells in the spines
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Free the datapath for legalization and repair
foreach inst $datapath {
  $inst setPlacementStatus PLACED
}

# Stitch the scan chains by place.
# The held nets are released while the chains join their flops' outputs.
unset_dont_touch [get_nets $held_nets]
source flow/top/stitch.tcl
set_dont_touch [get_nets $held_nets]

# Lead each scan crossing into a south-row engine down a channel.
# A chain into a south-row engine whose last top flop stands in the
# horizontal spine has its lockup latch beside the engine's pin, 186 um
# below across a middle-row engine. Left to repair, that net was buffered
# down the nearest channel at places that moved with each placement, and
# its setup slack in the functional mode went from 27 ps at a placement
# density of 0.55 to 0.0 ps at 0.56, where the latch borrowed time. The
# latch opens half a period after the flop launches, and its leaf of the
# tree comes 65 ps before the flop's. Three strong buffers now stand in
# the channel, at the spine's foot, halfway down and in the row channel,
# 88 um apart, with a fourth beside the flop, and all keep their places
# and nets.
set channel_x {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  lappend channel_x [expr {($left + $engine_width + $right) / 2.0}]
}
set crossing_top [expr {[lindex $row_y 1] + $engine_height + 1.0}]
set crossing_bottom [expr {[lindex $row_y 1] - 2.5}]
set crossing_cells {}
set crossing_nets {}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_engine_* [$inst getName]]} continue
  set latch_y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  set driver_y [expr {[lindex [[$driver getInst] getLocation] 1] / double($dbu)}]
  if {$latch_y > [lindex $row_y 1] || $driver_y < $crossing_top - 1.0} continue
  set latch_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set x [lindex $channel_x 0]
  foreach candidate $channel_x {
    if {abs($candidate - $latch_x) < abs($x - $latch_x)} {
      set x $candidate
    }
  }
  lassign [[$driver getInst] getLocation] flop_x flop_y
  set places [list [list $x $crossing_bottom BUFx12f_ASAP7_75t_L] \
    [list $x [expr {($crossing_bottom + $crossing_top) / 2.0}] BUFx12f_ASAP7_75t_L] \
    [list $x $crossing_top BUFx12f_ASAP7_75t_L] \
    [list [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] BUFx6f_ASAP7_75t_L]]
  set load [get_pins [$inst getName]/D]
  foreach place $places {
    lassign $place buffer_x buffer_y master
    set buffer [insert_buffer -buffer_cell $master -load_pins $load -location [list $buffer_x $buffer_y] \
      -buffer_name scan_crossing -net_name scan_crossing]
    lappend crossing_cells $buffer
    lappend crossing_nets [get_full_name [get_nets -of_objects $load]]
    set load [get_pins [get_full_name $buffer]/A]
  }
}
if {[llength $crossing_cells]} {
  set_dont_touch [get_cells $crossing_cells]
  set_dont_touch [get_nets $crossing_nets]
}
puts "place: [llength $crossing_cells] buffers lead [expr {[llength $crossing_cells] / 4}] scan crossings down the channels"

# Put each engine's first credit flop in the channel beside its in_credit pin
set credit_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^u_dispatch\.credit_at_engine\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
  set engine_inst [lindex $engines $index]
  set pin_box [[$engine_inst findITerm in_credit] getBBox]
  set engine_box [$engine_inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMax] >= [$engine_box yMax]} {
    set y [expr {[$engine_box yMax] + round(3.0 * $dbu)}]
  } else {
    set y [expr {[$engine_box yMin] - round(3.3 * $dbu)}]
  }
  $inst setLocation $x $y
  lappend credit_flops $inst
}
if {[llength $credit_flops] != [llength $engines]} {
  error "place: found [llength $credit_flops] credit flops for [llength $engines] engines"
}
puts "place: [llength $credit_flops] credit flops beside their engines"

# Buffer the ports and repair slew, capacitance and fanout.
# The scan enable gets its buffer tree here, from its port to every scan
# flop and engine.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
foreach inst $credit_flops {
  $inst setPlacementStatus FIRM
}

# Repair setup ahead of the clock tree.
# Dispatch's engine select enables every trunk flop of the broadcast, and
# placement alone leaves that fanout short of the core period.
estimate_parasitics -placement
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/4_place_hold.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Measure the L from its outline
set outline [$block getDieAreaPolygon]
set points [$outline getPoints]
set outline_area 0.0
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $this x0 y0
  lassign $next x1 y1
  set outline_area [expr {$outline_area + (double($x0) * $y1 - double($x1) * $y0) / 2}]
}
set outline_area [expr {abs($outline_area) / $dbu / $dbu}]

# Count top cells, flavours, engines and rows
set census [cell_census]
set cells [dict get $census cells]
set slvt [dict get $census slvt]
set cell_area [expr {[dict get $census cell_area] - [dict get $census tap_area]}]
set engine_area [dict get $census macro_area]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Write the summary
set summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nengine_area_um2 %.1f\noutline_area_um2 %.1f\nrow_area_um2 %.1f\nrow_utilization_pct %.1f\noutline_utilization_pct %.1f\n" \
  $wns $tns $hold $cells [expr {100.0 * $slvt / $cells}] $cell_area $engine_area $outline_area $row_area \
  [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area + $engine_area) / $outline_area}]]
puts "place: summary"
puts $summary
set channel [open $out/4_place_summary.txt w]
puts -nonewline $channel $summary
close $channel

# Write the scan chain definition
set lengths [scan_write_chains $block $out/jpe_top_scan_chains.txt $engine_lengths \
  "Scan chains of jpe_top, written by flow/top/place.tcl after stitching"]
puts "place: chain lengths [lsort -integer -unique $lengths], wrote $out/jpe_top_scan_chains.txt"

write_db $out/4_place.odb
write_def $out/4_place.def
puts "place: wrote $out/4_place.odb and $out/4_place.def"
