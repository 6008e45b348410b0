# Clock domain of a register

# Collect the ports in the fan-in of a clock net, a few cells deep.
# The clock multiplexers are plain gates in the netlist, so the search
# runs through any cell, not only buffers.
proc clock_ports {net depth} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$depth == 0} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $ports]
}

# Name the tree that clocks a register: core (clk), fabric (hclk) or tap (tck).
# In test mode scan_clk drives the core and fabric trees alike, so only
# the functional clock tells them apart.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set ports [clock_ports $net 4]
  foreach {port domain} {clk core hclk fabric tck tap} {
    if {$port in $ports} {
      return $domain
    }
  }
  return none
}
