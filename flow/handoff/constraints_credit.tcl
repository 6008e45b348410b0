# Clock reconvergence credit of the hand-off constraints

set mode $::env(MODE)
set corner $::env(CORNER)
set numbers $::env(NUMBERS)
set output $::env(OUTPUT)

# Time the routed layout under the constraints with numbers
read_db $::env(LAYOUT).odb
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $numbers
read_spef $::env(SPEF)

# Find each port's loss against the project's constraints.
# The loss is the credit that the port's worst path had at the reference
# register. A setup loss is taken off the port's maximum delay and a hold
# loss added to its minimum delay.
set channel [open $::env(RECORD)]
set records [split [string trim [read $channel]] \n]
close $channel
set credit [dict create]
set references {}
foreach record $records {
  if {[lindex $record 0] eq "reference"} {
    lappend references [lrange $record 1 end]
    continue
  }
  lassign $record kind port direction expected_max expected_min
  foreach side {max min} expected [list $expected_max $expected_min] {
    set found [get_property [get_ports $port] slack_$side]
    if {![string is double -strict $expected] || ![string is double -strict $found] || abs($expected) > 1e29} continue
    set loss [expr {$expected - $found}]
    if {abs($loss) >= 0.0005} {
      dict set credit "$port $side" $loss
    }
  }
}
set losses [dict values $credit]
puts [format "credit: %d port sides lose between %.2f and %.2f ps" [llength $losses] \
  [expr {[llength $losses] ? [tcl::mathfunc::min {*}$losses] : 0}] [expr {[llength $losses] ? [tcl::mathfunc::max {*}$losses] : 0}]]

# Put each credit into its port's delays
set channel [open $numbers]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set adjusted 0
set kept {}
foreach line $lines {
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*-(min|max)\M.*) \[get_ports \{([^\}\s]+)\}\]$} $line -> command value options side port]
      && [dict exists $credit "$port $side"]} {
    set loss [dict get $credit "$port $side"]
    set value [expr {$side eq "max" ? $value - $loss : $value + $loss}]
    set line [format "%s %.4f %s \[get_ports {%s}\]" $command $value $options $port]
    incr adjusted
  }
  lappend kept $line
}
if {$adjusted < [dict size $credit]} {
  error "credit: [dict size $credit] port sides need a credit and only $adjusted delays were found"
}

# Write the constraints for the integrator
set source_sdc constraints/top/$mode.sdc
set channel [open $output w]
puts $channel "# jpe_top, mode $mode, corner $corner"
puts $channel "# Written by flow/handoff/constraints.tcl and constraints_credit.tcl from"
puts $channel "# $source_sdc on the routed layout. Port delays count from the clock"
puts $channel "# edge at the clock port. Each is the budget of $source_sdc moved by the"
puts $channel "# clock's arrival, at this corner, at the register from which the budget"
puts $channel "# counts. A delay also carries the clock reconvergence credit of its port's"
puts $channel "# worst path at that register, so that every port keeps its slack."
foreach reference $references {
  lassign $reference clock pin early late
  puts $channel [format "#   %s at %s: early %.1f ps, late %.1f ps" $clock $pin $early $late]
}
puts $channel [join $kept \n]
close $channel
puts "credit: $adjusted delays carry a credit, wrote $output"
