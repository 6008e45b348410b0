# Top level scan chains

# Each chain 4e+k runs from scan_in[4e+k] through a segment of top flops
# ordered by place, a lockup latch, chain k of engine e, and on to
# scan_out[4e+k]. Segments are sized so that every whole chain has the
# same flop count to within one or two.
source flow/top/clock_domain.tcl
source flow/common/scan_trace.tcl
source flow/common/scan_swap.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set engine_lengths [scan_read_lengths $::env(ENGINE_CHAINS)]

# Find the engines in index order and the middle of each one's scan pins
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_engine"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend engines [list $index $inst]
  }
}
set engines [lmap pair [lsort -integer -index 0 $engines] {lindex $pair 1}]
set chain_count [expr {4 * [llength $engines]}]
set pin_points {}
foreach inst $engines {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin {scan_in[0] scan_in[3] scan_out[0] scan_out[3]} {
    set box [[$inst findITerm $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend pin_points [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
}

# Collect the scan flops as units.
# A synchronizer's first stage travels with its second stage, so that it
# feeds that flop's SI and nothing else, and never ends a segment.
set by_register [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set by_register [lindex [split [$inst getName] \$] 0] $inst
  }
}
set units {}
set paired {}
dict for {register inst} $by_register {
  if {$inst in $paired} continue
  set members [list $inst]
  if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?$} $register -> prefix index]} {
    set second "$prefix.q$index"
    if {![dict exists $by_register $second]} {
      error "stitch: no second stage $second for $register"
    }
    lappend members [dict get $by_register $second]
    lappend paired [dict get $by_register $second]
  } elseif {[regexp {^(.*)\.q(\\?\[\d+\\?\])?$} $register -> prefix index] && [dict exists $by_register "$prefix.meta$index"]} {
    continue
  }
  lassign [[lindex $members 0] getLocation] x y
  lappend units [list $members [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_domain [lindex $members 0]]]
}
set flop_count [dict size $by_register]
puts "stitch: $flop_count scan flops in [llength $units] units, $chain_count chains"

# Size the segments so that every whole chain is equally long
set engine_total 0
foreach {index entry} $engine_lengths {
  incr engine_total [lindex $entry 0]
}
set total [expr {$flop_count + [llength $engines] * $engine_total}]
set capacity {}
for {set engine 0} {$engine < [llength $engines]} {incr engine} {
  set room 0
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $engine + $k}]
    set whole [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    incr room [expr {$whole - [lindex [dict get $engine_lengths $k] 0]}]
  }
  lappend capacity $room
}

# Give each unit to an engine near it, most constrained units first.
# A unit's regret is how much farther its second choice lies than its
# first, and units with the largest regret choose first.
set ranked {}
foreach unit $units {
  lassign $unit members x y
  set distances {}
  foreach point $pin_points engine [lsearch -all $engines *] {
    lassign $point pin_x pin_y
    lappend distances [list $engine [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set distances [lsort -real -index 1 $distances]
  set regret [expr {[lindex $distances 1 1] - [lindex $distances 0 1]}]
  lappend ranked [list $regret $unit [lmap pair $distances {lindex $pair 0}]]
}
set groups [lrepeat [llength $engines] {}]
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry regret unit choices
  set size [llength [lindex $unit 0]]
  set taken 0
  foreach engine $choices {
    if {[lindex $capacity $engine] >= $size} {
      lset capacity $engine [expr {[lindex $capacity $engine] - $size}]
      lset groups $engine [concat [lindex $groups $engine] [list $unit]]
      set taken 1
      break
    }
  }
  if {!$taken} {
    set engine [lindex $choices 0]
    lset groups $engine [concat [lindex $groups $engine] [list $unit]]
  }
}

# Order a list of units as a path that ends nearest a point.
# The path grows from the unit nearest the point to its nearest
# neighbours and is then reversed.
proc path_to {units point} {
  if {[llength $units] == 0} {
    return {}
  }
  lassign $point x y
  set left $units
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $left {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best]
    lappend path $unit
    set left [lreplace $left $best $best]
    set x [lindex $unit 1]
    set y [lindex $unit 2]
  }
  lreverse $path
}

# Add a lockup latch clocked by the tree of the flop before it
proc add_lockup {block master name previous clock_net x y} {
  global dbu
  set lockup [odb::dbInst_create $block $master $name]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect $clock_net
  $lockup setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $lockup setPlacementStatus PLACED
  return [output_net $block $lockup Q]
}

# Free a scan_out port from its tie-off
proc free_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    foreach input [$driver getITerms] {
      set tie_net [$input getNet]
      if {[$input isInputSignal] && $tie_net ne "NULL"} {
        $input disconnect
        if {[llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    odb::dbInst_destroy $driver
  }
  return $net
}

set latches 0
set stitched_flops 0
foreach engine_inst $engines group $groups point $pin_points engine [lsearch -all $engines *] {

  # Split the engine's flops into four bands across its longer spread
  set xs [lmap unit $group {lindex $unit 1}]
  set ys [lmap unit $group {lindex $unit 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set group [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $group]
  set group_size 0
  foreach unit $group {
    incr group_size [llength [lindex $unit 0]]
  }
  set group_total [expr {$group_size + $engine_total}]
  set start 0
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $engine + $k}]
    set length [expr {$group_total / 4 + ($k < $group_total % 4) - [lindex [dict get $engine_lengths $k] 0]}]
    set band {}
    set size 0
    while {$start < [llength $group] && ($size < $length || $k == 3)} {
      set unit [lindex $group $start]
      lappend band $unit
      incr size [llength [lindex $unit 0]]
      incr start
    }

    # Order the band, fabric flops first, ending at the engine's pin
    set pin [$engine_inst findITerm "scan_in\[$k\]"]
    set pin_box [$pin getBBox]
    set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    set fabric [lsearch -all -inline -index 3 $band fabric]
    set core [lsearch -all -inline -index 3 -not $band fabric]
    set order [path_to $core $pin_point]
    if {[llength $order] > 0} {
      set order [concat [path_to $fabric [lrange [lindex $order 0] 1 2]] $order]
    } else {
      set order [path_to $fabric $pin_point]
    }

    # Take scan_in from the engine pin that the RTL gave it
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      error "stitch: no net on scan_in\[$chain\]"
    }
    $pin disconnect

    # Thread the flops, with a lockup latch where the tree changes.
    # The latch stands beside the flop whose tree clocks it. Placed at the
    # next flop instead, one latch stood 180 um below the fabric registers,
    # and the fabric tree reached down to it with a mean insertion of 284 ps
    # at SS, against 182 ps without such a latch.
    set last_domain ""
    set last_inst ""
    foreach unit $order {
      lassign $unit members x y domain
      if {$last_domain ne "" && $domain ne $last_domain} {
        set clock_net [[$last_inst findITerm CLK] getNet]
        lassign [$last_inst getLocation] last_x last_y
        set previous [add_lockup $block $lockup_master "scan_lockup_domain_$chain" $previous $clock_net \
          [expr {$last_x / double($dbu)}] [expr {$last_y / double($dbu)}]]
        incr latches
      }
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
        set last_inst $inst
      }
      set last_domain $domain
    }

    # Cross into the engine through a lockup latch beside its pin
    set engine_box [$engine_inst getBBox]
    lassign $pin_point x y
    if {abs($y - [$engine_box yMax] / double($dbu)) < abs($y - [$engine_box yMin] / double($dbu))} {
      set y [expr {[$engine_box yMax] / double($dbu) + 2.5}]
    } else {
      set y [expr {[$engine_box yMin] / double($dbu) - 2.8}]
    }
    set clock_net [[$last_inst findITerm CLK] getNet]
    set latch_net [add_lockup $block $lockup_master "scan_lockup_engine_$chain" $previous $clock_net $x $y]
    $pin connect $latch_net
    incr latches

    # Join the engine's scan_out pin to the chain's port
    set out_pin [$engine_inst findITerm "scan_out\[$k\]"]
    set old_net [$out_pin getNet]
    if {$old_net ne "NULL"} {
      $out_pin disconnect
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $out_pin connect [free_port $block "scan_out\[$chain\]"]

    set whole [expr {$size + [lindex [dict get $engine_lengths $k] 0]}]
    puts "stitch: chain $chain has $size top flops and [lindex [dict get $engine_lengths $k] 0] in [$engine_inst getName], $whole in all"
    incr stitched_flops $size
  }
  if {$start != [llength $group]} {
    error "stitch: [expr {[llength $group] - $start}] units of engine $engine's group left over"
  }
}
if {$stitched_flops != $flop_count} {
  error "stitch: $stitched_flops of $flop_count scan flops stitched"
}
puts "stitch: $stitched_flops top flops and $latches lockup latches in $chain_count chains"
global_connect
