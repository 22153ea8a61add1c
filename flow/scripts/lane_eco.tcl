# Lane ECO on the routed database: leakage and hold swaps on extracted parasitics
# A cell's LVT, RVT and SLVT versions share footprint and pins, so a swap needs no new placement or routing.
set ::clock_tree_built 1
source [file dirname [info script]]/lane_setup.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(LANE_SPEF)
}

proc flavour {name from to} {
  if {![string match *_ASAP7_75t_$from $name]} {
    return ""
  }
  set twin [string range $name 0 end-[string length $from]]$to
  if {[$::db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc worst_pin_slack {cell direction property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {$direction eq "input" && [get_property $pin lib_pin_name] eq "CLK"} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Clock gates, latches and every cell that drives a clock net keep their flavour, and so does the clock
# mux, whose chain is budgeted in LVT and SLVT.
proc swappable {db_inst} {
  set master [[$db_inst getMaster] getName]
  if {[regexp {^(ICG|DHL|DLL)} $master] || [$db_inst isBlock] || [$db_inst isFixed]} {
    return 0
  }
  if {[string match u_clock_mux.* [$db_inst getName]]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc report_state {label} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set leakage [lindex [sta::design_power [sta::find_scene typical]] 2]
  puts [format "%s: SLVT %d of %d cells (%.1f%%), leakage at TT %.1f uW" $label $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [expr {$leakage * 1e6}]]
  foreach corner {slow fast} {
    set worst {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
      lappend worst [sta::time_sta_ui [$end slack]]
    }
    puts [format "  %s: setup %.1f ps, hold %.1f ps" $corner {*}$worst]
  }
}
report_state "before the ECO"

# Setup swaps
# Each path under the setup floor at SS gets its data cells one flavour faster (RVT to LVT, LVT to SLVT),
# in rounds on fresh timing, where the fast corner's hold at the cell's outputs keeps 5 ps over its target.
# The lane of lane-route-11 read -2.4 ps of setup in flat timing at SS on a product path that no swap had
# touched, so routing alone can take a path under the floor.
set setup_floor 10.0
set hold_target 8.0
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  # Names first: a swap rebuilds the timing graph under the paths.
  set names {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_floor] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  set round_swaps 0
  foreach name $names {
    set cell [get_cells [escaped $name]]
    set db_inst [sta::sta_to_db_inst $cell]
    set master [[$db_inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] || ![swappable $db_inst]} continue
    set twin [flavour $master R L]
    if {$twin eq ""} {
      set twin [flavour $master L SL]
    }
    if {$twin eq "" || [worst_pin_slack $cell output slack_min] < $hold_target + 5.0} continue
    replace_cell $cell $twin
    incr round_swaps
  }
  incr setup_swaps $round_swaps
  puts [format "setup round %d: %d cells on paths under %.1f ps, %d swapped" $round [llength $names] \
    $setup_floor $round_swaps]
  if {$round_swaps == 0} break
}
puts "setup swaps: $setup_swaps"
report_state "after the setup swaps"

# Leakage swaps
# An SLVT data cell goes to LVT where every path through it keeps the setup target. The swaps go in rounds,
# the cells with the most slack first. After each round the timing is updated once, and every cell of the
# round that leaves less than the target at its outputs goes back to SLVT, until none does.
set setup_target 20.0
set candidates {}
foreach inst [$block getInsts] {
  if {[flavour [[$inst getMaster] getName] SL L] eq "" || ![swappable $inst]} continue
  set slack [worst_pin_slack [get_cells [escaped [$inst getName]]] output slack_max]
  if {$slack >= $setup_target} {
    lappend candidates [list $slack [$inst getName]]
  }
}
set leakage_swaps 0
foreach threshold {200 100 60 40 30 25 20} {
  # Slacks first, swaps after: a query between two swaps updates the timing each time.
  set chosen {}
  set remaining {}
  foreach entry $candidates {
    set name [lindex $entry 1]
    set cell [get_cells [escaped $name]]
    if {![string match *_SL [get_property $cell ref_name]]} continue
    set slack [worst_pin_slack $cell output slack_max]
    if {$slack >= $threshold} {
      lappend chosen $name
    } elseif {$slack >= $setup_target} {
      lappend remaining [list $slack $name]
    }
  }
  set candidates $remaining
  set round {}
  foreach name $chosen {
    set cell [get_cells [escaped $name]]
    set master [get_property $cell ref_name]
    replace_cell $cell [flavour $master SL L]
    lappend round [list $name $master]
  }
  set undone 0
  while {[llength $round]} {
    set kept {}
    set failed {}
    foreach entry $round {
      lassign $entry name master
      set cell [get_cells [escaped $name]]
      if {[worst_pin_slack $cell output slack_max] < $setup_target} {
        lappend failed $entry
      } else {
        lappend kept $entry
      }
    }
    if {![llength $failed]} break
    foreach entry $failed {
      lassign $entry name master
      replace_cell [get_cells [escaped $name]] $master
    }
    incr undone [llength $failed]
    set round $kept
  }
  incr leakage_swaps [llength $round]
  puts [format "threshold %d ps: %d swapped, %d undone" $threshold [llength $round] $undone]
}
puts "leakage swaps: $leakage_swaps"
report_state "after the leakage swaps"

# Hold swaps
# On each path under the hold target at FF, the cells from the launch on go one flavour slower, and a swap
# stays only where the path's hold improves and the cell keeps the setup floor at its outputs. The samples,
# counted from 0 here, get 22 ps: flat timing asks +10 ps on each of them and read the worst about 11 ps
# below the lane alone (lane-build-13).
set sample_target 22.0
set sample_ends {}
foreach end [find_timing_paths -from [get_ports {smp_data[*] smp_valid}] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set sample_ends [get_full_name [$end pin]] 1
}
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  # Names first: reading a setup slack while path objects are held crashes the timer.
  set paths {}
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 3000 -endpoint_path_count 1 \
      -slack_max $sample_target] {
    set end_name [get_full_name [$end pin]]
    set target [expr {[dict exists $sample_ends $end_name] ? $sample_target : $hold_target}]
    if {[sta::time_sta_ui [$end slack]] >= $target} continue
    set cells {}
    foreach pin [lrange [[$end path] pins] 0 end-1] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
    }
    lappend paths [list $end_name $target $cells]
  }
  set round_swaps 0
  foreach entry $paths {
    lassign $entry end_name target cells
    set end_pin [get_pins [escaped $end_name]]
    foreach name $cells {
      set before [get_property $end_pin slack_min]
      if {$before >= $target} break
      set cell [get_cells [escaped $name]]
      set db_inst [sta::sta_to_db_inst $cell]
      set master [[$db_inst getMaster] getName]
      set twin [flavour $master SL L]
      if {$twin eq ""} {
        set twin [flavour $master L R]
      }
      if {$twin eq "" || ![swappable $db_inst]} continue
      replace_cell $cell $twin
      set after [get_property $end_pin slack_min]
      set ok [expr {$after > $before && [worst_pin_slack $cell output slack_max] >= $setup_floor}]
      if {$ok && [regexp {^(DFF|SDF)} $master]} {
        set ok [expr {[worst_pin_slack $cell input slack_min] >= $hold_target}]
      }
      if {$ok} {
        puts [format "%s: %s -> %s, hold at %s %.1f -> %.1f ps" $name $master $twin $end_name $before $after]
        incr round_swaps
      } else {
        replace_cell $cell $master
      }
    }
  }
  incr hold_swaps $round_swaps
  puts [format "hold round %d: %d endpoints under target, %d cells swapped" $round [llength $paths] $round_swaps]
  if {$round_swaps == 0} break
}
puts "hold swaps: $hold_swaps"
report_state "after the ECO"

write_db $::env(LANE_OUTPUT)
