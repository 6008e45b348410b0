# Hand-off netlist check

set name $::env(CHECK)
set level $::env(LEVEL)

# Link the netlist with the kit and the views below it
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
puts "$name: linked $level, [llength [$block getInsts]] instances"

# Count the instances of each master
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

# Refuse a master that has no timing view
set faults 0
dict for {master count} $counts {
  if {[get_lib_cells -quiet */$master] eq ""} {
    puts "$name: $count instances of $master, which has no timing view"
    incr faults
  }
}

# Check the hardened blocks and macros against the package
set channel [open rtl/jpe_pkg.sv]
set package [read $channel]
close $channel
regexp {NUM_ENGINES = (\d+);} $package -> engines
regexp {LANES = (\d+);} $package -> lanes
if {$level eq "jpe_top"} {
  set expected [dict create jpe_engine $engines]
} else {
  set expected [dict create fakeram_256x64 [expr {2 * $lanes}] fakeram7_64x256 1]
}
dict for {master count} $expected {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  puts "$name: $found instances of $master, $count expected"
  if {$found != $count} {
    incr faults
  }
}

# Write the port list for the other checks
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
}
set channel [open $::env(PORTS) w]
puts $channel [join [lsort -dictionary -index 0 $ports] \n]
close $channel
puts "$name: [llength $ports] ports written to $::env(PORTS)"
if {[llength $ports] == 0 || $faults > 0} {
  error "$name: FAIL"
}
puts "$name: PASS"
