# Hand-off timing view check

set name $::env(CHECK)
source flow/handoff/ports.tcl
set liberty $::env(LIBERTY)
set cell_name $::env(CELL)

# Read the view
read_liberty $liberty
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  error "$name: [llength $cells] cells named $cell_name in $liberty"
}
set faults 0

# Compare the pins with the netlist's ports
set expected [read_ports $::env(PORTS)]
set found [dict create]
foreach pin [get_lib_pins -of_objects $cells] {
  dict set found [get_name $pin] [get_property $pin direction]
}
incr faults [compare_ports $name $expected $found]
puts "$name: [dict size $found] pins against [dict size $expected] ports"

# Read a library's operating point and the mean first entry of its delay tables
proc library_figures {path} {
  if {[string match *.gz $path]} {
    set channel [open "|gzip -dc $path"]
  } else {
    set channel [open $path]
  }
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
    error "no operating point in $path"
  }
  set sum 0.0
  set count 0
  foreach {match value} [regexp -all -inline {cell_rise\s*\([^)]*\)\s*\{[^\}]*?values\s*\(\s*"\s*([-0-9.eE]+)} $text] {
    set sum [expr {$sum + $value}]
    incr count
  }
  list $voltage $temperature [expr {$count ? $sum / $count : ""}] $count
}

# Check the operating point against the corner's own library
lassign [library_figures $liberty] voltage temperature mean arcs
lassign [library_figures $::env(CORNER_LIBERTY)] corner_voltage corner_temperature
puts "$name: $voltage V and $temperature C, the corner's library $corner_voltage V and $corner_temperature C"
if {$voltage != $corner_voltage || $temperature != $corner_temperature} {
  incr faults
}

# Check that the view is faster than the next slower corner's
if {[info exists ::env(SLOWER)] && $::env(SLOWER) ne ""} {
  set slower [lindex [library_figures $::env(SLOWER)] 2]
  puts [format "%s: mean delay %.2f ps over %d arcs, %.2f ps at the slower corner" $name $mean $arcs $slower]
  if {$mean eq "" || $slower eq "" || $mean >= $slower} {
    incr faults
  }
}

if {[dict size $found] == 0 || $faults > 0} {
  error "$name: FAIL"
}
puts "$name: PASS"
