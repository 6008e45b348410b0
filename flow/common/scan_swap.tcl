# Scan flop swap

# Swap each DFFHQN for the SDFH of the same drive and flavour
# The two cells differ in their pins, so each flop is rebuilt as a new
# instance under its own name, and its scan enable joins the scan_en port.
# Scan inputs stay open until the chains are stitched by place. Registers
# with no scan twin are left in scan_kept for the caller to judge.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set scan_swapped 0
set scan_kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend scan_kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_${flavour} in the kit"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr scan_swapped
}
puts "scan: swapped $scan_swapped flops, [llength $scan_kept] registers without a scan twin"

# Join the supply pins of the new cells
global_connect
