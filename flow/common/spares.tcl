# Spare cells

set out $::env(OUT)
read_db $::env(SPARE_FROM)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_dir $out/spares
file mkdir $plan_dir

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Count the level's own cells by master
set census {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr census $name
  set cell_area [expr {$cell_area + $area}]
}
puts [format "spares: %d cells, %.1f um2, in %d masters" \
  [llength [$block getInsts]] $cell_area [dict size $census]]

# Describe the kit's masters that a group can take
set kit {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(INV|BUF|NAND2|NOR2|AOI|OAI|XOR2|XNOR2|AO22|SDFH|TIE)} $name]} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs
      }
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    dict set kit $name [format {{"width": %.4f, "area": %.5f, "inputs": %d}} $width [expr {$width * $height}] $inputs]
  }
}

# Collect rows and what already stands in them
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site [$row getSite]
  lappend rows [format {[%.4f, %.4f, %d, %.4f, "%s"]} [microns [lindex $origin 0]] [microns [lindex $origin 1]] \
    [$row getSiteCount] [microns [$site getWidth]] [$row getOrient]]
  set row_height [microns [$site getHeight]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? 2.0 : 0.0}]
  lappend obstacles [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[microns [$box xMin]] - $halo}] \
    [expr {[microns [$box yMin]] - $halo}] [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [format {[%.4f, %.4f, %.4f, %.4f]} [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Revision cells stand in pairs beside the test access port's clock
set revision {}
foreach inst [$block getInsts] {
  if {[string match *u_revision.* [$inst getName]]} {
    lappend revision "\"[string map {\\ \\\\} [$inst getName]]\": \"[[$inst getMaster] getName]\""
  }
}
set target {0 0}
set port [$block findBTerm tck]
if {$port ne "NULL"} {
  set box [$port getBBox]
  set target [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Plan the groups
set channel [open $plan_dir/input.json w]
puts $channel "{\"cell_area\": $cell_area, \"row_height\": $row_height,"
puts $channel " \"census\": {[join [lmap {name count} $census {format {"%s": {"count": %d}} $name $count}] {, }]},"
puts $channel " \"kit\": {[join [lmap {name entry} $kit {format {"%s": %s} $name $entry}] {, }]},"
puts $channel " \"rows\": \[[join $rows {, }]\],"
puts $channel " \"obstacles\": \[[join $obstacles {, }]\],"
puts $channel " \"revision\": {[join $revision {, }]}, \"revision_target\": \[[join $target {, }]\]}"
close $channel
puts [exec python3 flow/common/spare_plan.py --input $plan_dir/input.json --out $plan_dir/plan.tsv \
  --share $::env(SPARE_SHARE) --reach $::env(SPARE_REACH)]

# Place the groups and fix them
set channel [open $plan_dir/plan.tsv]
set lines [lrange [split [string trim [read $channel]] \n] 2 end]
close $channel
set created 0
set groups {}
foreach line $lines {
  lassign [split $line \t] name master_name x y orient group kind
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    incr created
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  if {$kind ne "revision"} {
    dict lappend groups $group $inst
  }
}

# Tie every spare input low, a tie cell to sixteen inputs
set ties 0
dict for {group insts} $groups {
  set tie_cells [lsearch -all -inline -glob [lmap inst $insts {$inst getName}] *_tielo*]
  set pins {}
  foreach inst $insts {
    if {[string match *_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins $iterm
      }
    }
  }
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set tie_name [lindex $tie_cells [expr {$index / 16}]]
    if {$tie_name eq ""} {
      error "spares: group $group has too few tie cells for [llength $pins] inputs"
    }
    set net [$block findNet ${tie_name}_L]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${tie_name}_L]
      [[$block findInst $tie_name] findITerm L] connect $net
      incr ties
    }
    [lindex $pins $index] connect $net
  }
}
global_connect

# Keep repair, resizing and the tree off the spares and revision cells
foreach line $lines {
  set inst [$block findInst [lindex [split $line \t] 0]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
puts "spares: created $created cells in [dict size $groups] groups, $ties tie nets"

write_db $::env(SPARE_TO)
puts "spares: wrote $::env(SPARE_TO)"
