# Top timing ECO on the routed database: setup and hold repair on extracted parasitics, legalization of the
# new and resized cells only, and routing of the nets that changed
source [file dirname [info script]]/top_corners.tcl
read_flow_constraints

# Parasitics
# The routed wires, extracted with the platform's rules as the final stage does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# With nothing to mend, the routed database goes on unchanged.
if { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 } {
  puts "no setup or hold miss in the flow mode: no ECO"
  write_db $build/5_3_eco.odb
  exit
}

# Every net's pins and every cell's master before repair, to find what repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Cells that repair leaves alone are locked while the new and resized ones are legalized, so routed
# neighbours keep their places.
# The global router's grid counts the routed wires, so the few nets that change are allowed through its
# congestion and left to the detailed router.
foreach {layer adjustment} {M2 0.05 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  } else {
    dict set moved $name 1
  }
}
puts "ECO cells, new or resized: [dict size $moved]"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of every net whose pins changed, or that reaches a moved or resized cell, are taken up
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      if { [dict exists $moved [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "nets to route again: $touched"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion.rpt
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "top has unrouted nets after the ECO"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "after the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/5_3_eco.odb
