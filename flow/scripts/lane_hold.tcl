# Hold buffers past the margin, taken out in a session of their own after the tree stage
set ::clock_tree_built 1
source [file dirname [info script]]/lane_setup.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# repair_timing -hold buffers every driver of a failing path in one pass, so a path through a buffer gains
# two hold buffers at a time: the samples of lane-build-12 kept a median of 20 ps and up to 56 ps beyond
# the margin. Each hold buffer whose paths keep the tree stage's margin without
# it is taken out, those with the most slack first, and one whose loads then fall short is put back.
# The buffers are judged on legal positions and in a fresh session. Before legalization not one of the
# 1,659 buffers of lane-cts-6 could go. In the repair's own session a first pass took out 357 and a second
# none, where a fresh session on the same tree took out 195 more (lane-cts-7). At global route the removals
# are judged on routes that they leave stale: lane-route-12 took out 390 there and then read -10.1 ps of
# hold on the samples.
set hold_margin 10
estimate_parasitics -placement
report_worst_slack -min

# Sample chains stay as repaired. Flat timing counts a sample from the register nearest the mean of all
# eight lanes, whose early arrival lies in another lane, against the capture flop's late arrival, and so
# read the worst samples about 11 ps below the lane's own slack counted from 0 (u_round.beat[14]: 12.3 ps
# alone, 1.5 ps flat in lane-build-13), where it asks +10 ps.
proc on_sample_path {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [string match smp_* [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(hold|input)[0-9]+$} [$inst getName]]} {
      return 0
    }
  }
}

set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || [on_sample_path $inst]} continue
  set slack [get_property [get_pins $name/Y] slack_min]
  if {[string is double -strict $slack] && $slack >= $hold_margin} {
    lappend buffers [list $slack $name]
  }
}

# remove_buffers strips every buffer of the design, the clock tree too, when its argument is empty or
# matches nothing, so each call names one cell that was found.
set removed 0
set restored 0
set dbu [$block getDefUnits]
foreach entry [lsort -real -decreasing -index 0 $buffers] {
  set name [lindex $entry 1]
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} continue
  set output [get_pins $name/Y]
  if {[get_property $output slack_min] < $hold_margin} continue
  set net [get_nets -of_objects $output]
  if {[llength [get_ports -quiet -of_objects $net]]} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  set master [get_property $cell ref_name]
  lassign [[$block findInst $name] getLocation] x y

  remove_buffers $cell
  set worst 1e9
  foreach pin $loads {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst >= $hold_margin} {
    incr removed
    continue
  }
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr restored
}
puts "hold buffers past the margin: $removed removed, $restored put back"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $build/4_2_hold.odb
