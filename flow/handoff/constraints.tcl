# Top level constraints with port budgets as numbers

set layout $::env(LAYOUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set source_sdc constraints/top/$mode.sdc

# Read the routed layout, one corner's libraries and its wires
read_db $layout.odb
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the constraints as the layout resolves them
set resolved $::env(WORK)/jpe_top_${mode}_${corner}_resolved.sdc
write_sdc $resolved
puts "constraints: wrote $resolved"

# Record the slack at every data port, for the check of the numbers
set record [open $::env(RECORD) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports || [[$block findBTerm $port] getSigType] in {POWER GROUND}} continue
  set object [get_ports $port]
  puts $record [list port $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}

# Early and late arrival of the rising clock at a reference pin
proc reference_arrival {pin_name clock} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin_name]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "constraints: no rising $clock arrival at $pin_name"
  }
  list $early $late
}

# Turn each delay from a reference register into a delay from the clock port.
# The budget counts from the clock at that register, so an input's delay
# grows by the clock's arrival there and an output's delay shrinks by it.
# Late arrival goes with the setup check of an input and the hold check of
# an output, early arrival with the other two. The clock reconvergence
# credit that each path has at the reference register is lost here and
# put back per port by constraints_credit.tcl.
set channel [open $resolved]
set lines [split [read $channel] \n]
close $channel
set arrivals [dict create]
set numeric {}
set converted 0
foreach line $lines {
  if {[regexp {^#} $line]} continue
  if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command value options pin ports]} {
    lappend numeric $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || ![regexp {\-(min|max)\M} $options -> side]} {
    error "constraints: cannot read the delay $line"
  }
  if {![dict exists $arrivals "$clock $pin"]} {
    dict set arrivals "$clock $pin" [reference_arrival $pin $clock]
    lassign [dict get $arrivals "$clock $pin"] early late
    puts $record [list reference $clock $pin $early $late]
  }
  lassign [dict get $arrivals "$clock $pin"] early late
  if {$command eq "set_input_delay"} {
    set shift [expr {$side eq "max" ? $late : $early}]
  } else {
    set shift [expr {$side eq "max" ? -$early : -$late}]
  }
  lappend numeric [format "%s %.4f %s %s" $command [expr {$value + $shift}] $options $ports]
  incr converted
}
close $record
puts "constraints: $converted port delays taken from [dict size $arrivals] reference registers"

# Write the constraints with the delays as numbers
set channel [open $output w]
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $numeric \n]
close $channel
puts "constraints: wrote $output"
