# Top timing ECO on the routed database: threshold-voltage swaps on extracted parasitics
# A cell's LVT, RVT and SLVT versions share footprint and pins, so a swap needs no new placement or
# routing, only the final stage's fill, extraction and GDS. Setup misses get the data cells of their paths
# in a faster flavour (RVT to LVT, LVT to SLVT), one step at a time, for as long as the fast corner's hold
# at the cell's fanout keeps its margin. Flops, clock gates and the clock network keep their flavour.
source [file dirname [info script]]/top_corners.tcl
read_flow_constraints

# The parasitics come from flow/scripts/top_extract.tcl, run on the same database beforehand. Extracting
# here would drop the router's patches from the database that this stage writes (run top-eco-3 lost all
# 98,776 and sign-off's routing check then read some 25,000 min-area and spacing errors).
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_input.spef
}

set hold_margin 10.0
set setup_margin 10.0
set max_rounds 12
set db [ord::get_db]

proc report_state {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before the ECO"

# The next faster flavour of a master, or "" where there is none
proc faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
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

# Worst hold slack at the fast corner over the pins that an instance drives, in ps
proc fanout_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
  if { [llength $ends] == 0 } {
    break
  }
  # Names first: a swap rebuilds the timing graph under the paths.
  set names {}
  set done [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { ![dict exists $done $name] } {
        dict set done $name 1
        lappend names $name
      }
    }
  }
  set end_count [llength $ends]
  unset ends
  set round_swaps 0
  foreach name $names {
    set inst [get_cells $name]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if { [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [$db_inst isBlock] || [$db_inst isFixed] } {
      continue
    }
    set on_clock 0
    foreach iterm [$db_inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set on_clock 1
      }
    }
    if { $on_clock } {
      continue
    }
    set twin [faster $master]
    if { $twin eq "" || [fanout_hold $inst] < $hold_margin } {
      continue
    }
    $db_inst swapMaster [$db findMaster $twin]
    incr round_swaps
  }
  incr swaps $round_swaps
  puts [format "round %d: %d setup endpoints, %d cells swapped" $round $end_count $round_swaps]
  if { $round_swaps == 0 } {
    break
  }
}
puts "ECO swaps: $swaps"

# Slew: the drivers of pins over 90% of the Liberty limit (320 ps) go one flavour faster, flops too, with the
# same hold guard. This mends a weak driver, not a long wire: on the routed top of run top-signoff-3 the
# scan-enable nets of 54 pins read 335 ps with their BUFx16f in SLVT as in RVT.
set_max_transition 288 [current_design]
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set violators 0
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    incr violators
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] == 0 } {
      continue
    }
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach one $driver {
      dict set drivers [get_full_name [get_cells -of_objects $one]] 1
    }
  }
  set round_swaps 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if { [regexp {^(ICG|DHL|DLL)} $master] || [$db_inst isBlock] || [$db_inst isFixed] } {
      continue
    }
    set twin [faster $master]
    if { $twin eq "" || [fanout_hold $inst] < $hold_margin } {
      continue
    }
    $db_inst swapMaster [$db findMaster $twin]
    incr round_swaps
  }
  incr slew_swaps $round_swaps
  puts [format "slew round %d: %d pins over 288 ps, %d drivers swapped" $round $violators $round_swaps]
  if { $round_swaps == 0 } {
    break
  }
}
puts "ECO slew swaps: $slew_swaps"

# Hold
# Cells on paths that keep less than 5 ps of hold at the fast corner go one flavour slower (SLVT to LVT,
# LVT to RVT), the launching flop too, where the setup slack at their outputs keeps 30 ps. Hold buffers
# are RVT already. Run top-signoff-4 read -3.0 ps in shift at FF on two scan paths, a flop and two RVT
# hold buffers between neighbours of one chain.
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
proc fanout_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc fanin_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      continue
    }
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
set hold_target 5.0
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target]
  if { [llength $ends] == 0 } {
    break
  }
  # Names first, as for setup: reading a setup slack drops the hold paths.
  set paths {}
  foreach end $ends {
    set cells {}
    foreach pin [lrange [[$end path] pins] 0 end-1] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [lsearch -exact $cells $name] < 0 } {
        lappend cells $name
      }
    }
    lappend paths $cells
  }
  set end_count [llength $ends]
  unset ends
  set chosen [dict create]
  foreach cells $paths {
    foreach name $cells {
      set db_inst [sta::sta_to_db_inst [get_cells $name]]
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
      if { $on_clock || [slower $master] eq "" || [fanout_setup [get_cells $name]] < 30.0 } {
        continue
      }
      # A slower flop also needs more hold at its own inputs: in the trial of this step, flops swapped as
      # launchers lost hold as the ends of the paths before them (u_fit.rows[5][36] fell to +3.5 ps).
      if { [regexp {^(DFF|SDF)} $master] && [fanin_hold [get_cells $name]] < $hold_target + 10.0 } {
        continue
      }
      dict set chosen $name 1
      break
    }
  }
  set round_swaps 0
  foreach name [dict keys $chosen] {
    set db_inst [sta::sta_to_db_inst [get_cells $name]]
    $db_inst swapMaster [$db findMaster [slower [[$db_inst getMaster] getName]]]
    incr round_swaps
  }
  incr hold_swaps $round_swaps
  puts [format "hold round %d: %d endpoints under %.1f ps, %d cells swapped" $round $end_count $hold_target $round_swaps]
  if { $round_swaps == 0 } {
    break
  }
}
puts "ECO hold swaps: $hold_swaps"

# After the swaps this session's worst slack read -4690.8 ps (run top-eco-2), while a new session on the
# written database and the same SPEF read the clk_core group at +0.4 ps. The figures after the ECO are
# therefore taken from the final stage and make top-timing-final, which start from the database.
write_db $build/5_3_eco.odb
