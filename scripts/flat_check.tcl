# Judges the results of flat timing sessions: slack, or clock insertion and skew
# Usage: tclsh scripts/flat_check.tcl timing RESULT...
#        tclsh scripts/flat_check.tcl clock SDC... -- RESULT...
# Exit 1 when a target is missed, 2 when a result is missing or can't be read.
set failures 0
set held {}
proc fail {message} {
  lappend ::held "FAIL $message"
  incr ::failures
}
proc flush_failures {} {
  foreach line $::held {
    puts $line
  }
  set ::held {}
}
proc broken {message} {
  puts "ERROR $message"
  exit 2
}

# One result file as a dict: session, setup, hold, lanes, core, estimate
proc read_result {path} {
  if {![file exists $path]} {
    broken "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set result [dict create estimate 0 lanes {} ports {} endpoints {} references {}]
  foreach line $lines {
    if {[regsub { ESTIMATE: no top parasitics$} $line {} line]} {
      dict set result estimate 1
    }
    set number {-?[0-9.]+}
    set spread "(\\d+) ($number) ($number) ($number)"
    if {[regexp {^session (\S+) (\S+)$} $line -> mode corner]} {
      dict set result session [list $mode $corner]
    } elseif {[regexp "^(setup|hold) ($number) ($number)\$" $line -> check worst total]} {
      dict set result $check [list $worst $total]
    } elseif {[regexp "^lane (\\d) (\\S+) pin $spread port $spread\$" $line -> k clock \
        count pin_min pin_mean pin_max - port_min port_mean port_max]} {
      dict set result lanes $k [dict create clock $clock count $count pin_min $pin_min pin_mean $pin_mean \
        pin_max $pin_max port_min $port_min port_mean $port_mean port_max $port_max]
    } elseif {[regexp "^ports (\\d) (\\S+) pin $spread port $spread\$" $line -> k clock \
        count pin_min pin_mean pin_max - port_min port_mean port_max]} {
      dict set result ports $k [dict create clock $clock count $count pin_min $pin_min pin_mean $pin_mean \
        pin_max $pin_max port_min $port_min port_mean $port_mean port_max $port_max]
    } elseif {[regexp "^endpoints (\\S+) (\\d+) setup (\\d+) (none|$number) (\\S+) hold (\\d+) (none|$number) (\\S+)\$" \
        $line -> group count setup_timed setup_worst setup_at hold_timed hold_worst hold_at]} {
      dict set result endpoints $group [dict create count $count setup_timed $setup_timed setup_worst $setup_worst \
        setup_at $setup_at hold_timed $hold_timed hold_worst $hold_worst hold_at $hold_at]
    } elseif {[regexp "^reference (\\S+) (\\S+) (\\S+) (\\d+) ($number) ($number)\$" $line -> clock side pin count mean at]} {
      dict set result references "$clock $side" [list $pin $count $mean $at]
    } elseif {[regexp "^core (\\S+) port $spread\$" $line -> clock count low mean high]} {
      dict set result core [dict create clock $clock count $count min $low mean $mean max $high]
    } elseif {[regexp {^runtime (\d+)$} $line -> seconds]} {
      dict set result runtime $seconds
    } elseif {$line eq "end"} {
      dict set result end 1
    } else {
      broken "$path: unparsed line: $line"
    }
  }
  foreach key {session setup hold runtime end} {
    if {![dict exists $result $key]} {
      broken "$path: no $key line"
    }
  }
  return $result
}
proc note {result} {
  expr {[dict get $result estimate] ? "  ESTIMATE: no top parasitics" : ""}
}

set command [lindex $argv 0]
set arguments [lrange $argv 1 end]

if {$command eq "timing"} {
  if {![llength $arguments]} {
    broken "no results to judge"
  }
  set sessions [dict create]
  puts [format "%-8s %-6s %12s %12s %12s %12s %8s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" runtime]
  foreach path $arguments {
    set result [read_result $path]
    lassign [dict get $result session] mode corner
    lassign [dict get $result setup] setup_worst setup_total
    lassign [dict get $result hold] hold_worst hold_total
    puts [format "%-8s %-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps %6d s%s" $mode $corner \
      $setup_worst $setup_total $hold_worst $hold_total [dict get $result runtime] [note $result]]
    if {$setup_worst < 0} {
      fail [format "%s %s setup slack %.1f ps" $mode $corner $setup_worst]
    }
    if {$hold_worst < 0} {
      fail [format "%s %s hold slack %.1f ps" $mode $corner $hold_worst]
    }
    foreach check {setup hold} worst [list $setup_worst $hold_worst] {
      if {![info exists margin($check)] || $worst < [lindex $margin($check) 0]} {
        set margin($check) [list $worst $mode $corner]
      }
    }
    dict set sessions $path $result
  }
  flush_failures

  # Sign-off counts these ports from the ideal edge (its pending rows), so every one must be
  # timed here, to its registers inside the lanes, in every mode and corner.
  puts "\nports that sign-off counts from the ideal edge, timed to the lanes' registers (worst slack, ps)"
  puts [format "%-8s %-6s %-14s %6s %7s %9s  %-22s %7s %9s  %-22s" mode corner group ports "setup" worst at "hold" worst at]
  dict for {path result} $sessions {
    lassign [dict get $result session] mode corner
    if {![dict size [dict get $result endpoints]]} {
      broken "$path: no endpoints lines"
    }
    foreach group {samples farrow lane_scan_in lane_scan_out} {
      if {![dict exists $result endpoints $group]} {
        broken "$path: no endpoints line for $group"
      }
      set entry [dict get $result endpoints $group]
      dict with entry {
        puts [format "%-8s %-6s %-14s %6d %7d %9s  %-22s %7d %9s  %-22s" $mode $corner $group $count \
          $setup_timed $setup_worst $setup_at $hold_timed $hold_worst $hold_at]
        if {$count == 0} {
          fail "$mode $corner $group: no ports"
        }
        foreach check {setup hold} timed [list $setup_timed $hold_timed] worst [list $setup_worst $hold_worst] {
          if {$timed != $count} {
            fail "$mode $corner $group: [expr {$count - $timed}] of $count ports untimed in $check"
          } elseif {$worst < 0} {
            fail "$mode $corner $group: $check slack $worst ps"
          }
        }
      }
    }
  }
  flush_failures

  # references of the port budgets
  puts "\nport budget references (clock, registers, their mean arrival and the reference register's, ps)"
  dict for {path result} $sessions {
    lassign [dict get $result session] mode corner
    dict for {key value} [dict get $result references] {
      lassign $value pin count mean at
      puts [format "%-8s %-6s %-16s %6d %8.1f %8.1f  %s" $mode $corner $key $count $mean $at $pin]
    }
  }

  # The margin goal is reported, not judged: the limits are the slack figures above.
  foreach check {setup hold} {
    lassign $margin($check) worst mode corner
    puts [format "margin: worst %s %.1f ps (%s %s), goal 5 ps %s" $check $worst $mode $corner \
      [expr {$worst >= 5 ? "met" : "not met"}]]
  }

} elseif {$command eq "clock"} {
  set split [lsearch -exact $arguments --]
  if {$split < 1} {
    broken "usage: clock SDC... -- RESULT..."
  }

  # No clock-pin slew limit is set, so none is measured here. Should an SDC set one, this
  # check would have to measure it, so it refuses to pass.
  foreach sdc [lrange $arguments 0 [expr {$split - 1}]] {
    if {![file exists $sdc]} {
      broken "$sdc is missing"
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
      fail "$sdc limits the clock-path slew, which this check does not measure"
      flush_failures
    } else {
      puts "note: $sdc sets no set_max_transition -clock_path, so no clock-pin slew is checked"
    }
  }

  # results by corner and mode
  set results [dict create]
  foreach path [lrange $arguments [expr {$split + 1}] end] {
    set result [read_result $path]
    lassign [dict get $result session] mode corner
    if {[dict size [dict get $result lanes]] != 8 || ![dict exists $result core]} {
      broken "$path: no insertion of 8 lanes and the core"
    }
    dict set results $corner $mode $result
  }

  # Lane limits are judged on the insertion from the top's port, which includes the trunk.
  # The two modes are compared by the mean of the register arrivals. Limits hold at SS, and
  # other corners are printed only.
  dict for {corner modes} $results {
    if {[lsort [dict keys $modes]] ne {func_a func_b}} {
      broken "$corner: need func_a and func_b, have [dict keys $modes]"
    }
    set judged [expr {$corner eq "SS"}]
    set a [dict get $modes func_a]
    set b [dict get $modes func_b]
    puts "\nlane clock at $corner[expr {$judged ? "" : " (not judged)"}][note $a], in ps: from the lane pin and from the top's port (min mean max), skew, and the modes' difference"
    puts [format "%-4s %5s  %-20s %-20s %5s  %-20s %-20s %5s  %6s %6s" lane regs \
      "clk_a from pin" "clk_a from port" skew "clk_b from pin" "clk_b from port" skew "d mean" "d max"]
    for {set k 0} {$k < 8} {incr k} {
      set row {}
      foreach result [list $a $b] {
        set lane [dict get $result lanes $k]
        dict with lane {
          lappend row [format "%5.1f %5.1f %5.1f" $pin_min $pin_mean $pin_max] \
            [format "%5.1f %5.1f %5.1f" $port_min $port_mean $port_max] [expr {$port_max - $port_min}]
        }
      }
      set lane_a [dict get $a lanes $k]
      set lane_b [dict get $b lanes $k]
      set mean_difference [expr {abs([dict get $lane_a port_mean] - [dict get $lane_b port_mean])}]
      set max_difference [expr {abs([dict get $lane_a port_max] - [dict get $lane_b port_max])}]
      puts [format "%-4d %5d  %-20s %-20s %5.1f  %-20s %-20s %5.1f  %6.1f %6.1f" $k [dict get $lane_a count] \
        {*}$row $mean_difference $max_difference]
      if {!$judged} continue
      foreach mode {func_a func_b} lane [list $lane_a $lane_b] {
        if {[dict get $lane port_max] > 600} {
          fail [format "lane %d %s insertion %.1f ps from the port, limit 600 ps" $k $mode [dict get $lane port_max]]
        }
        set skew [expr {[dict get $lane port_max] - [dict get $lane port_min]}]
        if {$skew > 80} {
          fail [format "lane %d %s skew %.1f ps, limit 80 ps" $k $mode $skew]
        }
      }
      if {$mean_difference > 40} {
        fail [format "lane %d mean insertion differs by %.1f ps between the modes, limit 40 ps" $k $mean_difference]
      }
    }
    flush_failures

    puts "\nclk_core at $corner, from the port to the top's registers and SRAMs, in ps"
    puts [format "%-8s %6s %7s %7s %7s %6s" mode sinks min mean max skew]
    foreach mode {func_a func_b} {
      set core [dict get $modes $mode core]
      set skew [expr {[dict get $core max] - [dict get $core min]}]
      puts [format "%-8s %6d %7.1f %7.1f %7.1f %6.1f%s" $mode [dict get $core count] [dict get $core min] \
        [dict get $core mean] [dict get $core max] $skew [note [dict get $modes $mode]]]
      if {!$judged} continue
      if {[dict get $core max] > 350} {
        fail [format "clk_core %s insertion %.1f ps, limit 350 ps" $mode [dict get $core max]]
      }
      if {$skew > 80} {
        fail [format "clk_core %s skew %.1f ps, limit 80 ps" $mode $skew]
      }
    }
    flush_failures
  }
  if {![dict exists $results SS]} {
    broken "no SS results to judge"
  }

} else {
  broken "usage: flat_check.tcl timing|clock ..."
}

if {$failures} {
  puts "flat $command: $failures failures"
  exit 1
}
puts "flat $command: all targets met"
