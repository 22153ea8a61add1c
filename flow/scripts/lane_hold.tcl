# Hold buffers past the margin
# repair_timing -hold buffers every driver of a failing path in one pass, so a sample path, through the port
# and the lane's input buffer, gains two buffers at a time. The samples of lane-build-12 kept a median of
# 20 ps and up to 56 ps beyond the margin. Each hold buffer whose paths keep the margin without it is taken
# out, those with the most slack first, and one whose loads then fall short is put back.
# Call it on legal positions, and again after the legalization that follows. Before legalization not one
# of the 1,659 buffers of lane-cts-6 could go, while a first pass on legal positions took out 357 and a
# second 195. It runs at the tree stage alone, because at global route the removals are judged on routes
# that they leave stale: there lane-route-12 took out 390 and then read -10.1 ps of hold on the samples.
# remove_buffers strips every buffer of the design, the clock tree too, when its argument is empty or
# matches nothing, so each call names one cell that was found.
proc trim_hold_buffers {margin} {
  set buffers {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set slack [get_property [get_pins $name/Y] slack_min]
    if {[string is double -strict $slack] && $slack >= $margin} {
      lappend buffers [list $slack $name]
    }
  }

  set removed 0
  set restored 0
  set dbu [$::block getDefUnits]
  foreach entry [lsort -real -decreasing -index 0 $buffers] {
    set name [lindex $entry 1]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} continue
    set output [get_pins $name/Y]
    if {[get_property $output slack_min] < $margin} continue
    set net [get_nets -of_objects $output]
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set master [get_property $cell ref_name]
    lassign [[$::block findInst $name] getLocation] x y

    remove_buffers $cell
    set worst 1e9
    foreach pin $loads {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= $margin} {
      incr removed
      continue
    }
    insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr restored
  }
  puts "hold buffers past the margin: $removed removed, $restored put back"
  return $removed
}
