# Engine functional ECO on the routed start

set out $::env(OUT)
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
read_db $start
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find an instance or net by its netlist name
# The database keeps the escape that the netlist drops before brackets.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set command [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  set object [$block $command $name]
  if {$object eq "NULL"} {
    set object [$block $command [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc eco_net {name} {
  set net [eco_find net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::eco_new_nets $net
  }
  return $net
}

# Read the patch
set removals {}
set additions {}
set connections {}
set channel [open $patch]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch -- [lindex $words 0] {
    remove { lappend removals [lindex $words 1] }
    add { lappend additions [lrange $words 1 end] }
    connect { lappend connections [lrange $words 1 end] }
    default { error "eco: unparsed patch line: $line" }
  }
}
close $channel
puts "eco: [llength $removals] removals, [llength $additions] new cells, [llength $connections] connections"

# Lock every start cell, so that only new cells move
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Remove the start cells that the patch takes out
set touched [dict create]
foreach name $removals {
  set inst [eco_find inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Create the new cells at their hints
set ::eco_new_nets {}
set new_insts {}
foreach addition $additions {
  lassign $addition name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach pin [lrange $addition 4 end] {
    lassign [split $pin =] pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin_name"
    }
    set net [eco_net $net_name]
    $iterm connect $net
    dict set touched $net_name 1
  }
  lappend new_insts $inst
}

# Move start pins to their new nets
foreach connection $connections {
  lassign $connection name pin_name net_name
  set inst [eco_find inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  dict set touched $net_name 1
}

# Supply pins of the new cells
global_connect

# Take out fill where the new cells go
# Fill within a few sites of each hint is lifted, the new cells are
# legalized, and every lifted filler that no new cell overlaps is put back
# with its own name and place.
set window [expr {round(3.0 * $dbu)}]
set lifted {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $window}]
  set x1 [expr {[$box xMax] + $window}]
  set y0 [expr {[$box yMin] - $window / 3}]
  set y1 [expr {[$box yMax] + $window / 3}]
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set fill [$other getBBox]
    if {[$fill xMax] > $x0 && [$fill xMin] < $x1 && [$fill yMax] > $y0 && [$fill yMin] < $y1} {
      set location [$other getLocation]
      lappend lifted [list [$other getName] [[$other getMaster] getName] {*}$location [$other getOrient]]
      odb::dbInst_destroy $other
    }
  }
}
puts "eco: [llength $lifted] fillers lifted around the new cells"

detailed_placement
check_placement -verbose

proc eco_overlaps {box insts} {
  foreach inst $insts {
    set other [$inst getBBox]
    if {[$other xMax] > [lindex $box 0] && [$other xMin] < [lindex $box 2] \
          && [$other yMax] > [lindex $box 1] && [$other yMin] < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

set restored 0
set taken {}
foreach filler $lifted {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  if {[eco_overlaps $box $new_insts]} {
    lappend taken $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr restored
}
puts "eco: [llength $taken] fillers taken out under new cells, $restored put back"

# Timing of the changed cone before routing
estimate_parasitics -placement
set cone_nets {}
foreach name [dict keys $touched] {
  set net [eco_find net $name]
  if {$net ne "NULL"} {
    lappend cone_nets [$net getName]
  }
}
report_checks -through [get_nets $cone_nets] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format end > $out/9_eco_cone_setup_placed.txt
report_checks -through [get_nets $cone_nets] -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format end > $out/9_eco_cone_hold_placed.txt

# Repair only the changed cone
# Every start cell and every net whose pins the patch left alone is held,
# so that repair can only size the new cells and buffer the changed nets.
set held_insts 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco: $held_insts cells and $held_nets nets held for repair"
set before [design_cells]
repair_design
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 6
set repair_cells [expr {[design_cells] - $before}]
puts "eco: $repair_cells cells added by repair of the cone"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Reroute every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [eco_find net $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set touched [$net getName] 1
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $out/9_eco_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $out/9_eco_drc.rpt \
  -verbose 1

source flow/common/router_report.tcl
set violations [router_violations $out/9_eco_drc.rpt]
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $out/9_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Put the start cells back to their own status
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

set channel [open $out/9_eco_route_summary.txt w]
puts $channel "cells_added [llength $new_insts]"
puts $channel "cells_removed [llength $removals]"
puts $channel "repair_cells $repair_cells"
puts $channel "fillers_taken [llength $taken]"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel

write_db $out/9_eco_route.odb
puts "eco: wrote $out/9_eco_route.odb"
