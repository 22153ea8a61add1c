# Top hold buffers on the routed database, with the changed nets routed again
source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_padding.tcl
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_input.spef
}

# Targets
# Scan hops need 6 ps, since flat timing reads them as this session does and asks 5 ps. Every other path
# keeps the ECO's 10 ps, which leaves flat timing its 5 ps on the port paths.
set hop_target 6.0
set hold_target 10.0
set setup_floor 10.0
set hops [dict create]
foreach pin [scan_hop_pins] {
  dict set hops [get_full_name $pin] 1
}

proc report_groups {label} {
  set counts [dict create hop 0 other 0]
  set worst [dict create hop 1e9 other 1e9]
  foreach end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $::slack_limit] {
    set name [get_full_name [$end pin]]
    set group [expr {[dict exists $::hops $name] ? "hop" : "other"}]
    set slack [expr {[$end slack] * 1e12}]
    if { $slack < [dict get $::group_target $group] } {
      dict incr counts $group
    }
    dict set worst $group [expr {min([dict get $worst $group], $slack)}]
  }
  puts [format "%s: %d hops under %.1f ps (worst %.1f), %d other endpoints under %.1f ps (worst %.1f)" $label \
    [dict get $counts hop] $::hop_target [dict get $worst hop] [dict get $counts other] $::hold_target [dict get $worst other]]
}
set group_target [dict create hop $hop_target other $hold_target]
set slack_limit [expr {max($hop_target, $hold_target)}]
report_groups "before the hold buffers"
report_worst_slack -max -digits 1

# Endpoints under their target
set misses {}
foreach end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_limit] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set target [expr {[dict exists $hops $name] ? $hop_target : $hold_target}]
  if { [expr {[$end slack] * 1e12}] < $target && [string first / $name] >= 0 } {
    lappend misses [list $name $target]
  }
}
puts "endpoints under their target: [llength $misses]"

if { [llength $misses] == 0 } {
  write_db $::env(TOP_ECO_BUFFERS_OUTPUT)
  exit
}

# Delay cells
# The kit's HB delay cells give the most delay for their area; the platform bars them (*xp*) and the
# ECO frees them. The RVT ones are the slowest and leak least.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $delay_cells]

# Insertion
# Each miss gets a delay cell in front of its pin, placed on the pin's cell, the smallest that reaches
# the target and keeps the pin's setup at 10 ps. The nets that change have no parasitics until they
# are routed, so the timer sees them without wire.
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
global_route -start_incremental
set changed_nets [dict create]
set inserted 0
set short {}
foreach miss $misses {
  lassign $miss name target
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { [$net isDoNotTouch] } {
    lappend short $name
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set setup_before [get_property $pin slack_max]
  dict set changed_nets [$net getName] 1
  for {set round 0} {$round < 2 && [get_property $pin slack_min] < $target} {incr round} {
    set cell [lindex $delay_cells 0]
    insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold -net_name hold_net
    incr inserted
    set net [$iterm getNet]
    dict set changed_nets [$net getName] 1
    set buffer [sta::find_instance [[[$net getFirstOutput] getInst] getName]]
    foreach next [lrange $delay_cells 1 end] {
      if { [get_property $pin slack_min] >= $target } {
        break
      }
      replace_cell $buffer $next
      set cell $next
    }
    set setup [get_property $pin slack_max]
    while { $setup < min($setup_floor, $setup_before) && [set index [lsearch -exact $delay_cells $cell]] > 0 } {
      set cell [lindex $delay_cells [expr {$index - 1}]]
      replace_cell $buffer $cell
      set setup [get_property $pin slack_max]
    }
  }
  if { [get_property $pin slack_min] < $target } {
    lappend short $name
  }
}
puts "hold buffers inserted: $inserted, endpoints still under their target: [llength $short]"
foreach name [lrange $short 0 19] {
  puts [format "  %s: hold %.1f ps, setup %.1f ps" $name [get_property [sta::find_pin $name] slack_min] \
    [get_property [sta::find_pin $name] slack_max]]
}
report_groups "after the insertion, new nets without wire"
report_worst_slack -max -digits 1

# Legalization
# Every routed cell is locked while the new ones find their rows, so no routed pin moves. Each new cell
# keeps a site free on either side, so that no routed neighbour's pin loses its access to it.
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] } {
    lappend new_cells [sta::find_instance [$inst getName]]
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the changed nets
# Only the changed nets lose their wires, and congestion is allowed so that the global router reroutes
# those alone. The grid is adjusted as at global route.
foreach {layer adjustment} {M2 0.05 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_buffers_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if { [$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "nets changed: [dict size $changed_nets], wires taken up: $destroyed, nets without wire before detailed route: $unrouted"

# The router can still stop on a pin without an access point (DRT-1231) on a net that was not touched:
# in trial top-eco-15 it did so at the SE pin of u_estimator.u_window.old_sum0[39]. That net's wire is
# taken up too and the route run again.
for {set attempt 1} {1} {incr attempt} {
  if { ![catch {detailed_route -output_drc $build/5_3_eco_buffers_drc.rpt -verbose 1} message] } {
    break
  }
  set log [open $::env(TOP_ECO_LOG)]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if { $message ne "DRT-1231" || $attempt >= 3 || [llength $pins] == 0 } {
    error "detailed route: $message"
  }
  foreach {line name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
      puts "DRT-1231 at $name: wire of [[$iterm getNet] getName] taken up"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
if { ![design_is_routed] } {
  error "top has unrouted nets after the hold buffers"
}
write_db $::env(TOP_ECO_BUFFERS_OUTPUT)

# Timing after routing, from a fresh extraction of the written database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_buffers.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_buffers.spef
}
report_groups "after routing"
report_worst_slack -max -digits 1
