# ROUTE CHECK
# Violations in a detailed router's -output_drc report, one "violation type:" line each. A report that is not there
# stops the stage, since a check that cannot read its input must not pass.
proc route_violations {report} {
  if {![file exists $report]} {
    error "ROUTE CHECK: no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Stops the stage when the router left violations.
proc require_clean_route {report} {
  set count [route_violations $report]
  if {$count > 0} {
    error "ROUTE CHECK: $count violations left after detailed routing, listed in $report"
  }
  puts "ROUTE CHECK clean: $report"
}
