# Engine in the top layout against the engine's abstract

read_db $::env(LAYOUT).odb
set master [[ord::get_db] findMaster jpe_engine]
if {$master eq "NULL"} {
  error "inputs: the top layout holds no jpe_engine"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the size and every pin's extent from the abstract
set channel [open $::env(ENGINE_LEF)]
set text [read $channel]
close $channel
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  error "inputs: no size in $::env(ENGINE_LEF)"
}
set pins [dict create]
foreach {block pin body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
  set extent {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $body] {
    set extent [expr {$extent eq "" ? [list $x0 $y0 $x1 $y1] :
      [list [expr {min([lindex $extent 0], $x0)}] [expr {min([lindex $extent 1], $y0)}] \
        [expr {max([lindex $extent 2], $x1)}] [expr {max([lindex $extent 3], $y1)}]]}]
  }
  dict set pins $pin $extent
}

# Compare the layout's engine with it
set faults 0
if {abs([$master getWidth] / double($dbu) - $width) > 0.0005 || abs([$master getHeight] / double($dbu) - $height) > 0.0005} {
  puts "inputs: the layout's engine is [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, the abstract $width x $height um"
  incr faults
}
set compared 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box [$mterm getBBox]
  set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  if {![dict exists $pins $name]} {
    puts "inputs: the layout's engine has pin $name, which the abstract lacks"
    incr faults
    continue
  }
  foreach a $found b [dict get $pins $name] {
    if {abs($a - $b) > 0.0005} {
      puts "inputs: pin $name lies at $found in the layout's engine and at [dict get $pins $name] in the abstract"
      incr faults
      break
    }
  }
  incr compared
}
puts "inputs: $compared engine pins compared with $::env(ENGINE_LEF)"
if {$faults > 0} {
  error "inputs: the top layout holds another engine than $::env(ENGINE_LEF), so rebuild the top"
}
