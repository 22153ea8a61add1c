# Top hold ECO, second session: threshold-voltage swaps, each kept only where fresh timing shows it helps
# The ECO session swaps by rules, on timing that stops following its own swaps (a second round there found
# nothing, runs top-eco-8 and top-eco-9), and its 30 ps setup guard kept the launching SLVT flop of
# u_regfile.g_matrix[40].entry[9]/SI (22.3 ps of setup at its output) from being swapped, so sign-off read
# -4.2 ps of hold in shift at FF there (top-signoff-7, stopped) and flat timing the same in every mode at FF
# (checks-flat-8). This session starts from the ECO's database with
# fresh timing. On each path that keeps less than the target's hold at the fast corner, the cells from the
# launch on are tried one flavour slower with replace_cell, which the timer follows; a swap stays only where
# the path's hold improves, 3 ps of setup stay at the cell's outputs and a flop keeps the target's hold at its
# inputs.
# The swap needs no new placement or routing, as in the ECO.
# The target is 10 ps, not 5, to leave flat timing its 5 ps of hold margin on the port paths: it picks the
# ports' reference register at each corner alone, and this session across both corners. Scan hops, which
# flat timing reads as this session does, need 6 ps.
source [file dirname [info script]]/top_corners.tcl
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_input.spef
}

set hold_target 10.0
set hop_target 6.0
set setup_floor 3.0
set db [ord::get_db]

proc slower {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $name] } {
      set twin [string range $name 0 end-[string length $from]]$to
      if { [$::db findMaster $twin] ne "NULL" } {
        return $twin
      }
      return ""
    }
  }
  return ""
}
proc worst_pin_slack {inst direction property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
    if { $direction eq "input" && [get_property $pin lib_pin_name] eq "CLK" } {
      continue
    }
    set slack [get_property $pin $property]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set hops [dict create]
foreach pin [scan_hop_pins] {
  dict set hops [get_full_name $pin] 1
}

puts "before the hold swaps:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set swaps 0
set tried 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target]
  # Names first: reading a setup slack while path objects are held crashes the timer.
  set paths {}
  foreach end $ends {
    set end_name [get_full_name [$end pin]]
    if { [dict exists $hops $end_name] && [$end slack] * 1e12 >= $hop_target } {
      continue
    }
    set cells {}
    foreach pin [lrange [[$end path] pins] 0 end-1] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [lsearch -exact $cells $name] < 0 } {
        lappend cells $name
      }
    }
    lappend paths [list $end_name $cells]
  }
  unset ends
  set round_swaps 0
  foreach entry $paths {
    lassign $entry end_name cells
    set end_pin [get_pins [escaped $end_name]]
    set target [expr {[dict exists $hops $end_name] ? $hop_target : $hold_target}]
    foreach name $cells {
      set before [get_property $end_pin slack_min]
      if { $before >= $target } {
        break
      }
      set cell [get_cells [escaped $name]]
      set db_inst [sta::sta_to_db_inst $cell]
      set master [[$db_inst getMaster] getName]
      if { [regexp {^(ICG|DHL|DLL)} $master] || [$db_inst isBlock] || [$db_inst isFixed] } {
        continue
      }
      set on_clock 0
      foreach iterm [$db_inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set on_clock 1
        }
      }
      set twin [slower $master]
      if { $on_clock || $twin eq "" } {
        continue
      }
      incr tried
      replace_cell $cell $twin
      set after [get_property $end_pin slack_min]
      set ok [expr {$after > $before && [worst_pin_slack $cell output slack_max] >= $setup_floor}]
      if { $ok && [regexp {^(DFF|SDF)} $master] } {
        set ok [expr {[worst_pin_slack $cell input slack_min] >= $hold_target}]
      }
      if { $ok } {
        puts [format "%s: %s -> %s, hold at %s %.1f -> %.1f ps" $name $master $twin $end_name $before $after]
        incr round_swaps
      } else {
        replace_cell $cell $master
      }
    }
  }
  incr swaps $round_swaps
  puts [format "hold round %d: %d endpoints under their target, %d cells swapped" $round [llength $paths] $round_swaps]
  if { $round_swaps == 0 } {
    break
  }
}
puts "verified hold swaps: $swaps of $tried tried"

puts "after the hold swaps:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(TOP_ECO_HOLD_OUTPUT)
