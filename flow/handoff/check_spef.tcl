# Hand-off parasitics check

set name $::env(CHECK)

# Link the netlist with its corner's libraries and read the wires
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
puts "$name: read $::env(SPEF)"

# List the drivers whose nets the file leaves out
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "$name: cannot read the annotation report"
}

# Accept only drivers of nets without loads, which have no wire
set faults 0
set dangling 0
foreach line [split $report \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    puts "$name: cannot find the unannotated driver $pin_name"
    incr faults
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] > 0} {
    puts "$name: net of $pin_name has [llength $loads] loads and no parasitics"
    incr faults
  } else {
    incr dangling
  }
}
puts "$name: $unannotated unannotated drivers, $dangling of them without loads, $partial partly annotated"
if {$partial > 0 || $faults > 0 || $dangling != $unannotated} {
  error "$name: FAIL"
}
puts "$name: PASS"
