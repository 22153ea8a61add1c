# Power at TT of the top with every lane as its routed netlist, from the activity of scripts/power_shift.py
set out $::env(POWER_OUT)

# Libraries, netlists and parasitics
set top_skip_lef 1
set ::env(TOP_CORNER) TT
unset -nocomplain ::env(TOP_LANE_LIB)
source [file dirname [info script]]/../flow/scripts/top_libraries.tcl

read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design courser_tfe

set lanes [get_cells u_lane*]
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(POWER_LANE_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)

# Constraints of the mode, for the port loads and drivers and to find the clock network
# As in flat timing, test_mode and scan_en stay free, because OpenSTA passes no clock through an
# ICG whose enable is held at 1. Budgets play no part in power, so they count from the ideal edge.
set free_ports {test_mode scan_en}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {[get_full_name $object] ni $::free_ports} {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    sdc_set_case_analysis $value $kept
  }
}
proc flat_register_reference {clock side} {
  set_propagated_clock [get_clocks $clock]
  return [list -clock $clock]
}
source [file dirname [info script]]/../constraints/courser_tfe.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Clock network: cells that drive a clock in this mode
set clock_cells [open $out/clock_cells.txt w]
set seen [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[get_property $pin is_hierarchical]} continue
  if {[llength [get_property $pin clocks]]} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $seen $cell]} {
      dict set seen $cell 1
      puts $clock_cells $cell
    }
  }
}
close $clock_cells
puts "clock cells [dict size $seen]"

# A defined clock overrides the activity given on the pins of its network, and the sample and core
# clocks are held in this run, so the clocks go before the activity is read.
delete_clock [all_clocks]

# Activity
set_cmd_units -time ns
set window 0.0
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^# window_ns (\S+)} $line -> window]} continue
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file
if {$window <= 0.0 || ![dict size $activity]} {
  error "no activity in $::env(POWER_ACTIVITY)"
}

set pins 0
set annotated 0
set unannotated [open $out/unannotated.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  incr pins
  set name [get_full_name $net]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  } else {
    puts $unannotated "[get_full_name $pin] $name"
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
close $unannotated
puts [format "annotated %d of %d leaf pins (%.2f%%), window %.3f ns" $annotated $pins \
  [expr {100.0 * $annotated / $pins}] $window]
if {$annotated < 0.99 * $pins} {
  error "only $annotated of $pins pins annotated"
}

# Totals by group, and each leaf instance
report_power -digits 6 > $out/report_power.txt

set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaves $cell
  }
}
report_power -instances $leaves -digits 9 > $out/instances.txt

puts "POWER DONE"
