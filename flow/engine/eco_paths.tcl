# Timing of the cast stage's changed endpoints, one corner a session

set corner $::env(PATH_CORNER)
read_db $::env(LAYOUT).odb
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT).spef

# Report each endpoint that the patch changes or adds, where it exists
set endpoints {}
set channel [open $::env(PATCH)]
while {[gets $channel line] >= 0} {
  if {[regexp {^connect (\S+) D } $line -> name] || [regexp {^add (\S+) SDFH} $line -> name]} {
    lappend endpoints $name
  }
}
close $channel
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set channel [open $::env(REPORT) w]
puts $channel "# layout $::env(LAYOUT), corner $corner, [expr {$delay eq {max} ? {setup} : {hold}}] slack in ps"
foreach name [lsort $endpoints] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {[llength $pin] != 1} {
    puts $channel [format "%-50s absent" $name]
    continue
  }
  set path [find_timing_paths -to $pin -path_delay $delay]
  if {[llength $path] == 0} {
    puts $channel [format "%-50s unconstrained" $name]
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set start [get_full_name [get_property [lindex $path 0] startpoint]]
  puts $channel [format "%-50s %8.1f  from %s" $name $slack $start]
}
close $channel
puts "eco paths: wrote $::env(REPORT)"
