# Spare reach and area

set level $::env(LEVEL)
set design $::env(DESIGN)
set reach $::env(SPARE_REACH)
set kinds {inv buf nand2 nor2 aoi oai xor2 xnor2 mux2 flop tielo tiehi}
puts "spares: $level level, $design, reach $reach um"

# Read the design
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Sort the cells into spares, registers and functional cells
set functional_cells 0
set functional_area 0.0
set spare_cells 0
set spare_area 0.0
set groups {}
set registers {}
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $name -> group kind] || $kind ni $kinds} {
      lappend odd $name
      continue
    }
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    if {![$inst isFixed]} {
      lappend odd "$name (not fixed)"
    }
    dict lappend groups $group [list $kind [center $inst] $master_name [$inst getLocation]]
    continue
  }
  incr functional_cells
  set functional_area [expr {$functional_area + $area}]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name]} {
    lappend registers [list $name [center $inst]]
  }
}
if {[llength $odd]} {
  puts "FAIL spares: [llength $odd] spare cells out of the plan, first [lindex $odd 0]"
  exit 1
}

# Find each group's centre and whether it holds every kind
set complete {}
dict for {group cells} $groups {
  set present [lsort -unique [lmap cell $cells {lindex $cell 0}]]
  set xs [lmap cell $cells {lindex $cell 1 0}]
  set ys [lmap cell $cells {lindex $cell 1 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set missing [lmap kind $kinds {expr {$kind in $present ? [continue] : $kind}}]
  if {[llength $missing]} {
    puts "spares: group $group at [format {%.1f %.1f} $x $y] lacks [join $missing {, }]"
  } else {
    lappend complete [list $group $x $y]
  }
}
puts [format "spares: %d groups, %d with every kind, %d spare cells, %d registers and clock gates" \
  [dict size $groups] [llength $complete] $spare_cells [llength $registers]]

# Measure each register's distance to the nearest complete group
set worst 0.0
set worst_name ""
set out_of_reach {}
foreach register $registers {
  lassign $register name point
  lassign $point x y
  set nearest Inf
  foreach group $complete {
    lassign $group number group_x group_y
    set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
  if {$nearest > $reach} {
    lappend out_of_reach $name
  }
}

# Write the list for the hand-off
if {[info exists ::env(SPARE_LIST)]} {
  set channel [open $::env(SPARE_LIST) w]
  puts $channel "# spare cells of $level, from $design, written by flow/check/spares.tcl"
  puts $channel "instance,cell,x_um,y_um,group,kind"
  set names [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]
  foreach inst [lsort -dictionary $names] {
    set cell [$block findInst $inst]
    lassign [$cell getLocation] x y
    regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $inst -> group kind
    puts $channel [format "%s,%s,%.3f,%.3f,%d,%s" $inst [[$cell getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group $kind]
  }

  # List the revision cells too, which a version change moves between
  set revision [lmap inst [$block getInsts] {expr {[string match u_revision.* [$inst getName]] ? [$inst getName] : [continue]}}]
  foreach inst [lsort -dictionary $revision] {
    set cell [$block findInst $inst]
    lassign [$cell getLocation] x y
    puts $channel [format "%s,%s,%.3f,%.3f,revision,%s" [string map {\\ {}} $inst] [[$cell getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[string match *u_high $inst] ? "tiehi" : "tielo"}]]
  }
  close $channel
  puts "spares: wrote $::env(SPARE_LIST)"
}

# Judge reach and area
set share [expr {$functional_area > 0 ? 100.0 * $spare_area / $functional_area : 0.0}]
puts [format "FIGURE functional_cells %d" $functional_cells]
puts [format "FIGURE spare_cells %d" $spare_cells]
puts [format "FIGURE total_cells %d" [expr {$functional_cells + $spare_cells}]]
puts [format "FIGURE functional_area_um2 %.1f" $functional_area]
puts [format "FIGURE spare_area_um2 %.1f" $spare_area]
puts [format "FIGURE spare_area_pct %.2f" $share]
puts [format "FIGURE spare_reach_worst_um %.1f" $worst]
set failed 0
if {![llength $registers] || ![llength $complete]} {
  puts "FAIL spares: [llength $registers] registers, [llength $complete] complete groups"
  set failed 1
}
if {[llength $out_of_reach]} {
  puts "FAIL spares: [llength $out_of_reach] registers and clock gates beyond $reach um of a complete group,\
    first [lindex $out_of_reach 0]"
  set failed 1
}
if {$share < 1.0 || $share > 3.0} {
  puts [format "FAIL spares: spare area %.2f%% of the functional cells, outside 1 to 3%%" $share]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS spares: every register and clock gate within %.1f um of a complete group (%s), spare area %.2f%%" \
  $worst $worst_name $share]
