# Top leakage ECO: SLVT data cells with setup to spare go to LVT
# A swap keeps footprint and pins, so it needs no new placement or routing. Clock gates and every cell on
# the clock network stay SLVT: in LVT the core tree reached its registers at 386.0 ps against 350 ps.
source [file dirname [info script]]/top_corners.tcl
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_input.spef
}

set setup_floor 10.0
set hold_target 10.0
set db [ord::get_db]

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" } {
      return 1
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[$load getMTerm] getName] in {CLK clk} } {
        return 1
      }
    }
  }
  return 0
}
# Endpoints under a floor, with their slack in ps
proc endpoints_under {delay floor} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    dict set ends [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $ends
}
# Swapped cells on the worst path to each endpoint that fell under its floor
proc swapped_on_misses {delay floor before} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if { [dict exists $before $name] && $slack >= [dict get $before $name] - 0.05 } {
      continue
    }
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell ne "" && [dict exists $::swapped [get_full_name $cell]] } {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $cells]
}

puts "before the leakage swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_before [endpoints_under max $setup_floor]
set hold_before [endpoints_under min $hold_target]

# Candidates
set slvt 0
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_SL $master] } {
    continue
  }
  incr slvt
  if { [regexp {^(ICG|DHL|DLL)} $master] || [$inst isBlock] || [$inst isFixed] || [on_clock_network $inst] } {
    continue
  }
  set twin [string range $master 0 end-3]_L
  if { [$db findMaster $twin] eq "NULL" } {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  set setup 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $setup } {
      set setup $slack
    }
  }
  if { $setup >= $setup_floor } {
    dict set swapped [get_full_name $cell] $master
  }
}
puts "SLVT cells: $slvt, data cells with $setup_floor ps of setup or more at their outputs: [dict size $swapped]"

# Swaps
# Every candidate goes to LVT at once. The swapped cells on any path that then falls under 10 ps of setup,
# or under the hold target, go back to SLVT, over a few rounds, since each return moves the timing again.
# A path that was under a floor already only has to keep its slack.
dict for {name master} $swapped {
  replace_cell [sta::find_instance $name] [string range $master 0 end-3]_L
}
for {set round 1} {1} {incr round} {
  set back [concat [swapped_on_misses max $setup_floor $setup_before] [swapped_on_misses min $hold_target $hold_before]]
  set back [lsort -unique $back]
  foreach name $back {
    replace_cell [sta::find_instance $name] [dict get $swapped $name]
    dict unset swapped $name
  }
  puts [format "leakage round %d: %d cells back to SLVT, %d in LVT" $round [llength $back] [dict size $swapped]]
  if { [llength $back] == 0 } {
    break
  }
  if { $round == 10 } {
    error "leakage swaps: still returning cells after $round rounds"
  }
}
puts "leakage swaps, SLVT to LVT: [dict size $swapped]"

puts "after the leakage swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_ECO_LEAKAGE_OUTPUT)
