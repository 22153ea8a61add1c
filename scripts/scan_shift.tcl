# Netlist and scan chain report of a database, for scripts/scan_shift.py and scripts/mux_check.py
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
write_verilog $::env(CHECK_NETLIST)

# A chain runs from a scan_in port to a scan_out port through the SI and QN pins of the scan flops.
# Buffers and inverters that repair put on a chain net are followed, and every inverter is counted.
# A chain that enters a hard macro at scan_in[j] goes on at its scan_out[j], and the macro's own chain
# report gives the flops in between.
proc chain_step {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName] $inverted]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list macro [list [$inst getName] $index] $inverted]
      } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match {INV*} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set report [open $::env(CHECK_CHAINS) w]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $report "scan_flops $scan_flops"

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
foreach index [lsort -integer $ports] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set macros {}
  set crossed {}
  set inverters 0
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "open"
      break
    }
    set steps [chain_step $net]
    if {[llength $steps] != 1} {
      set end "branch at [$net getName]: [llength $steps] sinks"
      break
    }
    lassign [lindex $steps 0] kind name inverted
    incr inverters $inverted
    if {$kind eq "port"} {
      set end $name
    } elseif {$kind eq "macro"} {
      lassign $name macro pin
      if {[lsearch -exact $crossed "$macro/scan_in\[$pin\]"] >= 0} {
        set end "loop at $macro/scan_in\[$pin\]"
        break
      }
      lappend crossed "$macro/scan_in\[$pin\]"
      set inst [$block findInst $macro]
      lappend macros [list [llength $flops] $macro [[$inst getMaster] getName] $pin]
      set output [$inst findITerm "scan_out\[$pin\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } elseif {[lsearch -exact $flops $name] >= 0} {
      set end "loop at $name"
    } else {
      lappend flops $name
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
  }
  # Each SDFH stores SI and drives QN, so every flop inverts as well.
  set inverting [expr {([llength $flops] + $inverters) % 2}]
  puts $report "chain $index scan_in\[$index\] $end flops [llength $flops] inverters $inverters inverting $inverting"
  foreach name $flops {
    puts $report "flop $index $name"
  }
  foreach macro $macros {
    puts $report "macro $index [join $macro]"
  }
}
close $report
