# Netlist for the equivalence check

read_db $::env(DESIGN)
set block [ord::get_db_block]

# Take the scan outputs off the copy
# In the RTL they are tied low, so the check compares them nowhere and the
# scan path is covered by the scan shift simulation instead.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equiv: $removed scan outputs taken off"

# Tie the partitions' scan inputs low in the copy
# The RTL feeds them from the top's scan_in ports, the stitched netlist from
# the top's chain segments. The check holds scan_en and scan_in low, so both
# sides see zero there, and the chains are left to the scan shift simulation.
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match "scan_in*" [[$iterm getMTerm] getName]]} continue
    if {$tied == 0} {
      lassign $::env(TIE_LOW) tie_master tie_pin
      set tie_net [odb::dbNet_create $block equiv_scan_in_low]
      set tie_cell [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] equiv_scan_in_tie]
      [$tie_cell findITerm $tie_pin] connect $tie_net
    }
    $iterm disconnect
    $iterm connect $tie_net
    incr tied
  }
}
puts "equiv: $tied partition scan inputs tied low"

# Leave out cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "equiv: leaving out [llength $physical] physical cell types"

write_verilog -remove_cells $physical $::env(NETLIST)
puts "equiv: wrote $::env(NETLIST)"
