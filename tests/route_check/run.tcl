# The route check of the ECO stages, on a report with violations (the first four of a routed ECO of the top that
# left 470), on an empty report and on a missing one. Only the empty report may pass.
#   openroad -no_init -no_splash -exit tests/route_check/run.tcl
source flow/openroad/route_check.tcl
set here tests/route_check
set empty [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] route_check_empty_[pid].rpt]
close [open $empty w]
set failures 0
foreach {name report expected} [list violations $here/violations.rpt fail empty $empty pass missing $here/none.rpt fail] {
  set outcome [expr {[catch {require_clean_route $report} message] ? "fail" : "pass"}]
  if {$outcome eq "fail"} {
    puts "$name: $message"
  }
  if {$outcome ne $expected} {
    puts "ROUTE CHECK TEST: $name gave $outcome, expected $expected"
    incr failures
  }
}
file delete $empty
if {[route_violations $here/violations.rpt] != 4} {
  puts "ROUTE CHECK TEST: the report with four violations counted [route_violations $here/violations.rpt]"
  incr failures
}
if {$failures} {
  puts "ROUTE CHECK TEST FAIL"
  exit 1
}
puts "ROUTE CHECK TEST PASS"
