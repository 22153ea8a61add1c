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

# Violation boxes of the report in microns, as lists of x0 y0 x1 y1
proc violation_boxes {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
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

# Detailed route that takes up the wire on a pin the router finds no access point for (DRT-1231) and runs
# again, three times at most. The pins are read from the session's log, TOP_REPAIR_LOG. In the first
# route repair of the top trial of 2615b60 the router stopped on the SE pin of a clock-gate clone of an
# SRAM's data gate, a net that the repair had not touched.
proc route_taking_up_pins {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if { ![catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message] } {
      return
    }
    set log [open $::env(TOP_REPAIR_LOG)]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if { $message ne "DRT-1231" || $attempt >= 3 || [llength $pins] == 0 } {
      error "detailed route: $message"
    }
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if { $inst eq "NULL" } {
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
        puts "DRT-1231 at $name: wire of [[$iterm getNet] getName] taken up"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}

# Route repair: the signal nets that the report's violations name lose their wires and are routed again,
# up to three rounds. Where a violation has a data net, its clock nets keep theirs, so that the clock
# tree's wiring moves only where a clock net meets nothing but other clock nets or fixed shapes. Returns
# the last report. The caller sets the global router's layer adjustments, since the incremental route
# needs them.
proc repair_route {report stem} {
  set block [ord::get_db_block]
  set found [route_violations $report]
  for {set round 1} {[llength $found] > 0 && $round <= 3} {incr round} {
    set nets [dict create]
    foreach sources $found {
      set data {}
      set clock {}
      foreach source $sources {
        if { ![regexp {^net:(.+)$} $source -> name] } {
          continue
        }
        set net [$block findNet $name]
        if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
          continue
        }
        if { [$net getSigType] eq "CLOCK" } {
          lappend clock $name
        } else {
          lappend data $name
        }
      }
      foreach name [expr {[llength $data] ? $data : $clock}] {
        dict set nets $name 1
      }
    }
    if { [dict size $nets] == 0 } {
      error "round $round: [llength $found] violations name no signal net with a wire"
    }
    # From the second round on, the signal nets of every cell within 1 um of a violation go too, since the
    # router came back to the same spot of dense pins after routing the named nets alone.
    if { $round > 1 } {
      set dbu [$block getDbUnitsPerMicron]
      foreach box [violation_boxes $report] {
        lassign $box x0 y0 x1 y1
        set left [expr {round(($x0 - 1.0) * $dbu)}]
        set bottom [expr {round(($y0 - 1.0) * $dbu)}]
        set right [expr {round(($x1 + 1.0) * $dbu)}]
        set top [expr {round(($y1 + 1.0) * $dbu)}]
        foreach inst [$block getInsts] {
          set bounds [$inst getBBox]
          if { [$bounds xMax] < $left || [$bounds xMin] > $right || [$bounds yMax] < $bottom || [$bounds yMin] > $top } {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK" } {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
    global_route -start_incremental
    foreach name [dict keys $nets] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
    puts "round $round: wires taken up: [join [lsort [dict keys $nets]] {, }]"
    set report ${stem}_drc_$round.rpt
    route_taking_up_pins $report
    set found [route_violations $report]
    puts "round $round: violations after the route: [llength $found]"
  }
  return $report
}
