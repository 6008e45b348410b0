# Engine scan chains

# Split the scan flops into four chains of equal length by place
# The flops are ranked west to east and cut into four bands. In each band
# the chain climbs north through its west half and returns south through
# its east half, so that it starts and ends near the pins on the south edge.
source flow/common/scan_swap.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "stitch: only $flop_count scan flops"
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set north [lsort -real -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $band $half end]]
  set order [concat $north $south]

  # Thread the chain from its scan_in pin through every flop
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "stitch: no net on scan_in\[$chain\]"
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # Free scan_out from its tie cell
  set output [$block findNet "scan_out\[$chain\]"]
  if {$output eq "NULL"} {
    error "stitch: no net on scan_out\[$chain\]"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }

  # End the chain in a lockup latch beside its scan_out pin
  # The latch is open while the clock is low, so the top's next segment,
  # which may sit on a later branch of the tree, still sees the old bit.
  set tail [lindex $order end 0]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
  [$lockup findITerm Q] connect $output
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $lockup setLocation [$pin_box xMin] [$core yMin]
  $lockup setPlacementStatus PLACED
  lappend lengths [llength $order]
  puts "stitch: chain $chain has [llength $order] flops"
}
puts "stitch: $flop_count flops in $chain_count chains, lengths $lengths"
global_connect
