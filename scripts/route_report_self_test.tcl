# Self-test of the router-report reading in flow/scripts/route_report.tcl: two violations, a report with a
# violation but no source line, a missing report and an empty one
source [file dirname [info script]]/../flow/scripts/route_report.tcl

set failures 0
proc expect {name script expected} {
  global failures
  set status [catch {uplevel 1 $script} result]
  set outcome [expr {$status ? "error" : $result}]
  if { $outcome ne $expected } {
    puts "FAIL $name: got '$outcome' ($result), expected '$expected'"
    incr failures
  } else {
    puts "ok $name: $outcome"
  }
}

set cases [file dirname [info script]]/../tests/cases
set empty [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] route_report_empty.rpt]
close [open $empty w]
expect shorts {llength [route_violations $cases/route_drc_shorts.rpt]} 2
expect unparsed {route_violations $cases/route_drc_unparsed.rpt} error
expect missing {route_violations $cases/no_such_report.rpt} error
expect empty {llength [route_violations $empty]} 0
file delete $empty
exit [expr {$failures > 0}]
