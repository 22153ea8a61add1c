# Flat timing of courser_tfe with every lane read as its routed netlist, one mode and one corner
# Only one corner is loaded, because with several a generated clock's latency mixes them.
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set result $::env(FLAT_RESULT)
set started [clock seconds]

# Libraries of the corner, as the top's stages pick them
set top_skip_lef 1
set ::env(TOP_CORNER) $corner
unset -nocomplain ::env(TOP_LANE_LIB)
source [file dirname [info script]]/../flow/scripts/top_libraries.tcl

# Netlists and parasitics
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design courser_tfe

set lanes [get_cells u_lane*]
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    error "[get_full_name $lane] is not linked to the lane netlist"
  }
}

# Every leaf cell must have a timing model. A physical-only cell without one can be left
# in a netlist written with its fill, so those alone are allowed.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne ""} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unlinked "[get_full_name $cell] ($master)"
  }
}
if {[llength $unlinked]} {
  error "cells without a timing model: [lrange $unlinked 0 9]"
}

foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
set estimate [expr {$::env(FLAT_TOP_SPEF) eq "none"}]
if {!$estimate} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# Constraints
# OpenSTA passes no rising edge through an ICG whose enable is held at 1. With test_mode held,
# the registers behind the core's test clock mux (and in shift every lane register) would go
# untimed, and the SDC's own measure of the mean clock arrival would miss them. As the top's
# timing report does, we leave test_mode free, here already while the SDC is read, and in shift
# scan_en as well, which adds functional paths on scan_clk. The test_mode paths stay untimed.
set free_ports [expr {$mode eq "shift" ? {test_mode scan_en} : {test_mode}}]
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

# The SDC measures the mean clock arrival at the port registers, so the clocks are propagated
# before it is read.
# Read flat, a clock's registers include the lanes' own, which sign-off and the flow never see
# behind the lanes' views. The SDC calls this proc where it exists, so that the top's ports count
# from the top's registers, as in sign-off and the flow, and the lanes' ports from the lanes'.
proc flat_register_reference {clock side} {
  set clock [get_clocks $clock]
  set_propagated_clock $clock
  set pins {}
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set in_lane [string match u_lane* [get_full_name $pin]]
    if {$in_lane != ($side eq "lanes")} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
    lappend pins $pin
    lappend times [expr {0.5 * ($early + $late)}]
  }
  if {![llength $pins]} {
    error "flat_register_reference: no $side register on [get_full_name $clock]"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set nearest 0
  for {set k 1} {$k < [llength $pins]} {incr k} {
    if {abs([lindex $times $k] - $mean) < abs([lindex $times $nearest] - $mean)} {
      set nearest $k
    }
  }
  set pin [lindex $pins $nearest]
  set ::flat_reference([get_full_name $clock],$side) [format "%s %d %.1f %.1f" [get_full_name $pin] \
    [llength $pins] $mean [lindex $times $nearest]]
  return [list -clock $clock -reference_pin $pin]
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_false_path -from [get_ports test_mode]

# Flat exceptions
# The top's SDC bounds each crossing through a lane pin at the top's share of one clk_a period,
# 445 ps, and the lane's SDC bounds its own part at 444 ps. Read flat, one path runs through
# both parts, so it gets the sum. Each lane's mux interlock keeps the lane's own bound.
# Each -through list is the SDC's own, so that the new bound replaces the old one.
set crossing_delay 889
foreach pattern {
  {u_lane*/res_tone_re[*] u_lane*/res_tone_im[*] u_lane*/res_power[*] u_lane*/res_toggle}
  {u_lane*/upd_word[*] u_lane*/upd_req u_lane*/upd_ack}
  u_lane*/clk_sel
} {
  set_max_delay -ignore_clock_latency $crossing_delay -through [get_pins $pattern]
}
set reset_ports [get_ports {rst_core_n rst_lane_n[*]}]
set_max_delay -ignore_clock_latency $crossing_delay -from $reset_ports -through [get_pins u_lane*/rst_n]
for {set k 0} {$k < 8} {incr k} {
  foreach {side other} {a b b a} {
    set enable [get_cells u_lane$k/u_clock_mux.${side}_enable*]
    set sync [get_cells u_lane$k/u_clock_mux.${other}_sync*]
    # clk_a and clk_b are asynchronous, so the enable is bounded rather than timed between them
    set_max_delay -ignore_clock_latency 444 -from $enable -to $sync
    # No hold check between asynchronous clocks
    set_false_path -hold -from $enable -to $sync
  }
}
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) ne ""} {
  source $::env(FLAT_DAMAGE)
}

# Setup and hold
set tag [expr {$estimate ? " ESTIMATE: no top parasitics" : ""}]
set out [open $result.new w]
puts $out "session $mode $corner"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $out [format "%s %.1f %.1f%s" $check $worst $total $tag]
}
# References of the port budgets
foreach key [lsort [array names ::flat_reference]] {
  lassign [split $key ,] clock side
  puts $out "reference $clock $side $::flat_reference($key)"
}

# Ports whose budgets sign-off counts from the ideal edge
# Each must be timed here, to its registers inside the lane, in setup and hold.
# A port's slack is read at the leaf pins on its net, the port buffer's, through which only its own
# paths run.
proc port_slack {port side} {
  set worst ""
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "no net named after the port [get_full_name $port]"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set sample_ports [get_ports {lane*_smp_data[*] lane*_smp_valid}]
set farrow_ports [get_ports {lane*_frw_word[*] lane*_frw_strobe}]
set lane_scan_in {}
set lane_scan_out {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend lane_scan_in [get_ports "scan_in\[$bit\]"]
  lappend lane_scan_out [get_ports "scan_out\[$bit\]"]
}
foreach {group ports} [list samples $sample_ports farrow $farrow_ports lane_scan_in $lane_scan_in \
                          lane_scan_out $lane_scan_out] {
  set line "endpoints $group [llength $ports]"
  foreach side {max min} {
    set timed 0
    set worst ""
    set worst_port -
    foreach port $ports {
      set slack [port_slack $port $side]
      if {$slack eq ""} continue
      incr timed
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port [get_full_name $port]
      }
    }
    set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    append line " [expr {$side eq "max" ? "setup" : "hold"}] $timed $worst $worst_port"
  }
  puts $out $line
}

report_checks -path_delay max -group_path_count 1 -digits 1 -format end > $result.setup.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $result.setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -format end > $result.hold.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $result.hold.rpt

# Clock insertion
# Each clock pin's arrival is the mean of its early and late arrival, so the OCV derate drops
# out. Lane figures leave out the mux's own flops, which run on the raw sample clocks.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {0.5 * ($early + $late)}
}
proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%d %.1f %.1f %.1f" [llength $times] $low $mean $high
}

if {$mode in {func_a func_b}} {
  set lane_clock [expr {$mode eq "func_a" ? "clk_a" : "clk_b"}]
  set registers [all_registers -clock_pins -clock $lane_clock]
  for {set k 0} {$k < 8} {incr k} {
    # the lane pin's arrival is taken at its first load inside the lane
    set entry {}
    foreach pin [get_pins -of_objects [get_nets u_lane$k/$lane_clock]] {
      if {[get_property $pin direction] eq "input"} {
        lappend entry [arrival $pin]
      }
    }
    if {![llength $entry]} {
      error "u_lane$k/$lane_clock drives no cell inside the lane"
    }
    set entry [tcl::mathfunc::min {*}$entry]
    set from_port {}
    set from_pin {}
    foreach pin $registers {
      set name [get_full_name $pin]
      if {![string match u_lane$k/* $name] || [string match u_lane$k/u_clock_mux.* $name]} continue
      set time [arrival $pin]
      lappend from_port $time
      lappend from_pin [expr {$time - $entry}]
    }
    if {![llength $from_port]} {
      error "no lane register of u_lane$k on $lane_clock"
    }
    puts $out "lane $k $lane_clock pin [spread $from_pin] port [spread $from_port]$tag"

    # the port registers alone, by their RTL names: sample (u_round.beat, beat_valid) and Farrow registers
    array unset port_registers
    set sample 0
    set farrow 0
    foreach pin $registers {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match "u_lane$k/u_round.beat*" $name]} {
        set port_registers($name) 1
        incr sample
      } elseif {[string match "u_lane$k/u_return.frw_*" $name]} {
        set port_registers($name) 1
        incr farrow
      }
    }
    if {$sample != 257 || $farrow != 33} {
      error "u_lane$k: $sample sample and $farrow Farrow registers on $lane_clock, expected 257 and 33"
    }
    set from_port {}
    set from_pin {}
    foreach pin $registers {
      if {![info exists port_registers([get_full_name [get_cells -of_objects $pin]])]} continue
      set time [arrival $pin]
      lappend from_port $time
      lappend from_pin [expr {$time - $entry}]
    }
    puts $out "ports $k $lane_clock pin [spread $from_pin] port [spread $from_port]$tag"
  }

  # the SRAMs have no flop in their timing model, so their clock pins are added by name
  set core {}
  set sinks [all_registers -clock_pins -clock clk_core]
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
  if {[llength $srams] != 8} {
    error "expected 8 SRAMs, found [llength $srams]"
  }
  foreach sram $srams {
    lappend sinks [get_pins [get_full_name $sram]/clk]
  }
  foreach pin $sinks {
    if {[string match u_lane* [get_full_name $pin]]} continue
    lappend core [arrival $pin]
  }
  if {![llength $core]} {
    error "no register on clk_core"
  }
  puts $out "core clk_core port [spread $core]$tag"
}

puts $out "runtime [expr {[clock seconds] - $started}]"
puts $out "end"
close $out
file rename -force $result.new $result
