#!/usr/bin/env tclsh
# Placed lane and its flow settings against the floorplan and scan targets
# Usage: check_lane_floorplan.tcl ODB

if {[info commands ord::get_db] eq ""} {
  set odb [lindex $argv 0]
  if {$odb eq "" || ![file exists $odb]} {
    puts "check_lane_floorplan: FAIL, no database '$odb'"
    exit 1
  }
  set ::env(CHECK_ODB) $odb
  exit [catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set here [file dirname [info script]]

# flow settings
set handle [open $here/../flow/scripts/lane_floorplan.tcl]
set floorplan_script [read $handle]
close $handle
# The plan's 58% is the routed lane's; the netlist is sized below it to leave room for the clock tree, the
# hold repair and the port buffers, by at most eight points.
if {![regexp -line {^set utilization ([0-9.]+)$} $floorplan_script -> planned] || $planned > 0.58 || $planned < 0.50} {
  fail "the floorplan is not sized between 50% and 58% utilization"
}
foreach script [glob $here/../flow/scripts/lane_*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {set_routing_layers.*-(signal|clock) M\d+-M(\d+)} $line -> kind top] && $top > 6} {
      fail "[file tail $script] routes $kind nets up to M$top"
    }
  }
  close $handle
}

# Utilization of the placed cells, taps aside, at most the plan's 58% and within 6 points of it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / [$core dx] / [$core dy]}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 58.0 || $utilization < 52.0} {
  fail [format "utilization %.1f%%, target 52%% to 58%%" $utilization]
}

# Keep-outs: every cell lies in the core, clear of the pin bands, and there are no macros
set macros 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
if {$macros} {
  fail "$macros macros in the lane, which has none"
}

# Pin sides and order
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set last {}
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
foreach name [lsort -dictionary $names] {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not on the M6 straps"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > 6} {
    fail "$name is on routing layer $layer, above M6"
  }
  if {[regexp {^(smp_|frw_|clk_a$|clk_b$|scan_clk$)} $name]} {
    set side south
    set on_side [expr {[$box yMin] == [$die yMin]}]
  } else {
    set side north
    set on_side [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$on_side} {
    fail "$name is not on the $side edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name in {clk_a clk_b scan_clk} && abs($x - $centre) > 2 * $dbu} {
    fail "$name is [expr {abs($x - $centre) / double($dbu)}] um from the south centre"
  }
  if {[regexp {^(smp_data|frw_word)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $last $bus] && $x <= [dict get $last $bus]} {
      fail "$name is not east of the bit before it"
    }
    dict set last $bus $x
  }
}

# Supply pins and wires up to M6
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains: four, stitched SI from QN, of lengths within one flop of each other, holding every scan
# flop once and never a flop of the clock mux or a synchronizer
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[regexp {^u_clock_mux[.]|^u_reset_sync[.]|[.]u_request_sync[.]} [$inst getName]]} {
      fail "[$inst getName] is a scan flop"
    }
  }
}
# The nets between links may pass through buffers that placement and repair added.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
set visited 0
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {$out in $loads} break
    set next {}
    foreach load $loads {
      if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain has [llength $next] scan inputs after $length flops"
      break
    }
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
  }
  puts "chain $chain: $length flops"
  lappend lengths $length
  incr visited $length
}
if {$visited != $scan_flops} {
  fail "the chains hold $visited of $scan_flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are not balanced"
}

if {$failures} {
  puts "check_lane_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_lane_floorplan: PASS"
