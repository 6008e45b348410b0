# Static IR drop of both levels added per rail

# The levels' drops add, so the engine's own drop at its supply pins and
# the top's drop to those pins must stay within 2.4% together, which is the
# 3% limit at 1.25 times peak load taken back to peak load.
package require json

set limit 2.4
set reports [lrange $argv 0 end]
if {[llength $reports] != 2} {
  puts "ir_sum: FAIL, give the two levels' sign-off reports"
  exit 1
}

# Read the drop of every rail from one level's report
proc rail_drops {path} {
  if {![file exists $path]} {
    puts "ir_sum: FAIL, no sign-off report $path"
    exit 1
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    puts "ir_sum: FAIL, $path has no ir figures, so that level's drop is not known"
    exit 1
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(\S+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([0-9.eE+-]+) %} $text -> value] || ![string is double -strict $value]} {
      puts "ir_sum: FAIL, $path gives no drop for $rail: $text"
      exit 1
    }
    dict set drops $rail $value
    puts "ir_sum: $path $rail $value%"
  }
  if {[dict size $drops] == 0} {
    puts "ir_sum: FAIL, $path lists no rail under ir"
    exit 1
  }
  return $drops
}

lassign $reports top_report engine_report
set top [rail_drops $top_report]
set engine [rail_drops $engine_report]

# Add the two levels rail by rail
set failures 0
foreach rail [lsort -unique [concat [dict keys $top] [dict keys $engine]]] {
  if {![dict exists $top $rail] || ![dict exists $engine $rail]} {
    puts "ir_sum: FAIL $rail, given at one level only"
    incr failures
    continue
  }
  set sum [expr {[dict get $top $rail] + [dict get $engine $rail]}]
  set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  puts [format "ir_sum: %s %s, top %.3f%% + engine %.3f%% = %.3f%%, limit %.1f%%" \
    $verdict $rail [dict get $top $rail] [dict get $engine $rail] $sum $limit]
  puts [format "FIGURE ir_sum_%s_pct %.3f" $rail $sum]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$failures > 0} {
  puts "ir_sum: FAIL, $failures rails"
  exit 1
}
puts "ir_sum: PASS"
