# Router report

# Count the violations in a detailed router's report
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set violations 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
  return $violations
}
