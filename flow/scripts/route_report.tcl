# Violations in a detailed router's report

# Violations of the report, as a list of source lists. A missing report is an error, since the router
# writes one, empty, when it leaves no violation.
proc route_violations {report} {
  if { ![file exists $report] } {
    error "$report: no router report"
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set count 0
  foreach line $lines {
    if { [string match "violation type:*" $line] } {
      incr count
    } elseif { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      lappend found $sources
    }
  }
  if { $count != [llength $found] } {
    error "$report: $count violations but [llength $found] source lines"
  }
  return $found
}

# The stage stops when the router's final report lists a violation. The database is kept under another
# name for the diagnosis.
proc require_clean_route {report stage keep_odb} {
  set found [route_violations $report]
  puts "$stage: [llength $found] violations in $report"
  if { [llength $found] > 0 } {
    write_db $keep_odb
    error "$stage: the router left [llength $found] violations ($report, database $keep_odb)"
  }
}
