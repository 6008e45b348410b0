# Scan insertion

# Return the SDFH twin of a DFFHQN master name, of the same drive and
# flavour, or an empty string for a register without one
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_${flavour} in the kit"
  }
  return $twin
}

# Swap a flop for its scan twin.
# The two cells differ in their pins, so the flop is rebuilt as a new
# instance under its own name, and its scan enable joins the scan enable
# net. The scan input stays open until the chains are stitched by place.
proc scan_swap {block inst twin scan_enable} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# Return the output net of a chain element, making one if it has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
