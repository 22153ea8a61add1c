# Top clock-pin slew ECO, third session: clock gates one flavour faster where their registers' clock pins
# read over 58 ps of slew at TT
# Sign-off holds the slew at every register clock pin to 60 ps at TT. On the sixth pass's route, where the
# router reaches the DC gates on their M2 bars, one pin read 61.3 ps (top-signoff-10):
# u_regfile.g_matrix[33].entry[16], the far corner of the 16 registers that
# u_regfile.g_matrix[33].u_gate.u_icg_clone1 drives across some 40 um. That gate is an ICGx8DC, the kit's
# strongest, so it goes one flavour faster instead (LVT to SLVT, same footprint and pins, no new placement
# or routing). A swap stays only where the worst sink slew falls under 59 ps and the design's worst hold
# stays at 0 ps or above (or, were it below before, does not fall). The session loads the typical corner,
# at which sign-off reads the slew, and the fast one for hold; its timing reads the slew that sign-off reads
# to the hundredth of a picosecond (61.26 ps at that pin in both).
source [file dirname [info script]]/top_corners.tcl
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_input.spef
}

set slew_target 58.0
set slew_keep 59.0
set db [ord::get_db]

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
# Worst slew at the register clock pins that a gate drives, in ps, at the slowest loaded corner
proc sink_slew {gate} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

if { ![string match *typical* $corners] } {
  error "the clock-pin slew ECO needs the typical corner loaded (TOP_CORNERS: $corners)"
}
set hold_before [worst_hold]
puts [format "before the clock-gate swaps: worst hold %.1f ps" $hold_before]
set swaps 0
set tried 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set slew [sink_slew $gate]
  if { $slew <= $slew_target } {
    continue
  }
  set name [get_full_name $gate]
  set master [get_property $gate ref_name]
  set twin [faster $master]
  if { $twin eq "" } {
    puts [format "%s: %.1f ps at its sinks, no faster flavour of %s" $name $slew $master]
    continue
  }
  incr tried
  replace_cell $gate $twin
  set slew_after [sink_slew $gate]
  set hold [worst_hold]
  if { $slew_after < $slew_keep && $hold >= min($hold_before, 0.0) } {
    puts [format "%s: %s -> %s, sink slew %.1f -> %.1f ps, worst hold %.1f ps" $name $master $twin $slew $slew_after $hold]
    set hold_before [expr {min($hold_before, $hold)}]
    incr swaps
  } else {
    replace_cell $gate $master
    puts [format "%s: %s -> %s not kept, sink slew %.1f -> %.1f ps, worst hold %.1f ps" $name $master $twin $slew $slew_after $hold]
  }
}
puts "clock-gate swaps: $swaps of $tried tried"

# A gate still over the target is reported and left for sign-off's clock-slew check to judge: an SLVT
# ICGx8DC has no faster twin. Its cause lies at the tree: u_regfile.g_matrix[3].u_gate.u_icg read 67.0 ps
# at its far registers on trial top-route-15 (16 registers across 37 um), and groups of more than 12
# registers are now split at the tree (top_cts.tcl, clock gate clones). Double-width wires on that net,
# routed again in the hold-buffer session, left 1,395 violations after the incremental route's first pass
# (top-eco-18).
set left 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  if { [sink_slew $gate] <= $slew_target } {
    continue
  }
  incr left
  puts [format "%s: %.1f ps at its sinks after the swaps" [get_full_name $gate] [sink_slew $gate]]
}
puts "clock gates with sinks over $slew_target ps at TT after the swaps: $left"
puts [format "after the clock-gate swaps: worst hold %.1f ps" [worst_hold]]
write_db $::env(TOP_ECO_CLOCK_OUTPUT)
