# Engine input slew margin

# Read the layout of a sign-off run with one corner's libraries and the
# run's extracted wires of that corner
set corner $::env(CORNER)
set share $::env(SHARE)
foreach path [list $::env(DEF) $::env(SPEF) $::env(VIEW)] {
  if {![file exists $path]} {
    puts "engine_input_slew: FAIL, no $path"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Take each input pin's slew limit from the engine's timing view
set channel [open $::env(VIEW)]
set text [read $channel]
close $channel
set limits [dict create]
foreach {match name limit} [regexp -all -inline {pin\s*\(\s*"?([^)"]+)"?\s*\)\s*\{[^\}]*?direction\s*:\s*input\s*;[^\}]*?max_transition\s*:\s*([0-9.eE+-]+)} $text] {
  dict set limits [string map {\\ {}} $name] $limit
}
if {[dict size $limits] == 0} {
  puts "engine_input_slew: FAIL, no input pin limits in $::env(VIEW)"
  exit 1
}

# Find the input pin nearest its limit on every engine
set worst ""
set worst_share 0.0
set count 0
foreach cell [get_cells -filter "ref_name == jpe_engine"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_name $pin]
    if {![dict exists $limits $name]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set pin_share [expr {$slew / [dict get $limits $name]}]
    incr count
    if {$pin_share > $worst_share} {
      set worst_share $pin_share
      set worst [list [get_full_name $pin] $slew [dict get $limits $name]]
    }
  }
}
if {$count == 0} {
  puts "engine_input_slew: FAIL, no engine input pin was timed"
  exit 1
}
lassign $worst name slew limit
set verdict [expr {$worst_share <= $share ? "PASS" : "FAIL"}]
puts [format "engine_input_slew: %s, %s worst of %d pins %s %.4f ns against %.4f ns, %.1f%% of the limit (bar %.0f%%)" \
  $verdict $corner $count $name [expr {$slew / 1000.0}] [expr {$limit / 1000.0}] [expr {100 * $worst_share}] [expr {100 * $share}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
