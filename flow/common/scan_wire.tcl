# Scan wire share

# Return the wire of the scan chains and all signal wire of a routed
# block, in database units, and the chains' share of it in percent.
# A net that serves the chains alone counts whole. Where a flop's output
# also feeds logic, the hop to the next scan input counts as the distance
# between the two pins.
proc scan_wire_share {block} {
  set scan_wire 0
  set all_wire 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set length [[$net getWire] getLength]
    incr all_wire $length
    set loads {}
    set scan_loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_in* $pin] || [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
          lappend scan_loads $iterm
        }
      }
    }
    if {[llength $scan_loads] == 0} continue
    if {[llength $scan_loads] == [llength $loads] && [llength [$net getBTerms]] + [llength $loads] <= 2} {
      incr scan_wire $length
      continue
    }
    if {[llength $drivers] != 1} continue
    set from [[lindex $drivers 0] getBBox]
    foreach iterm $scan_loads {
      set to [$iterm getBBox]
      incr scan_wire [expr {abs(([$to xMin] + [$to xMax]) / 2 - ([$from xMin] + [$from xMax]) / 2) \
        + abs(([$to yMin] + [$to yMax]) / 2 - ([$from yMin] + [$from yMax]) / 2)}]
    }
  }
  list $scan_wire $all_wire [expr {100.0 * $scan_wire / $all_wire}]
}
