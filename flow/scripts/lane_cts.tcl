# Lane clock tree from the mux's OR3, then setup and hold repair at both corners
source [file dirname [info script]]/lane_setup.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# Mux at the south end
# Global placement pulls the mux north toward clk_sel and the return path's gates. We move it to the clock
# pins at the south centre, clk_a's side to the west and clk_b's to the east, so that both branches have the
# same short input wiring and the tree starts where the column does.
# The gates that form the flops' and clock gates' enables go with them, and so does a buffer of the same
# cell on each clock pin, because every port that switches needs one.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set dbu [$block getDefUnits]
set centre [expr {($die_x0 + $die_x1) / 2}]
foreach {clock side} {clk_a a clk_b b scan_clk scan} {
  insert_buffer -net $clock -buffer_cell BUFx12_ASAP7_75t_L -buffer_name u_clock_mux.${side}_input \
    -net_name u_clock_mux.${side}_input_clock -location [list $centre $core_y0]
}
set moved [get_cells u_clock_mux.*]
foreach pin [get_pins {u_clock_mux.*/D u_clock_mux.*/ENA}] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver]} {
    lappend moved {*}[get_cells -of_objects $driver]
  }
}
foreach inst [lsort -unique [lmap cell $moved {get_full_name $cell}]] {
  set x $centre
  if {[regexp {[.](a_|u_gate_a[.])} $inst]} {
    set x [expr {$centre - 2.0}]
  } elseif {[regexp {[.](b_|u_gate_b[.])} $inst]} {
    set x [expr {$centre + 2.0}]
  }
  [$block findInst $inst] setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + 0.27) * $dbu)}]
}
detailed_placement

# The tree builder moves a gate that drives a clock net to the middle of its sinks, which would take the
# OR3 back up the column, so the mux stays fixed from here on.
foreach inst [get_cells u_clock_mux.*] {
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}

# tree
# The lane clock leaves the OR3 at the south end of the column and climbs to every flop. The buffers are LVT
# like the mux, and large enough that a few levels cover the 140 um column.
# The tree covers the OR3's net and the nets behind the return path's and result register's clock gates.
# The sample clocks' own nets reach only the mux, a few micrometres from their pins, and get no buffers.
set tree_nets [list [get_full_name [get_nets -of_objects [get_pins u_clock_mux.u_merge.u_or/Y]]]]
foreach pin [get_pins */GCLK] {
  if {![string match u_clock_mux.* [get_full_name $pin]]} {
    lappend tree_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
puts "tree nets: $tree_nets"
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Dummy loads
# The builder evens out its leaf buffers with dummy loads. We take them off again: without them the
# latest register arrival moved by under a picosecond and no other by more than 2.2 ps.
set dummy_loads 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummy_loads
  }
}
puts "dummy loads removed: $dummy_loads"

# Result toggle, one buffer up the tree
# The top reads res_toggle through this lane's view, whose arc from the clock pin holds the lane's clock tree,
# against its 445 ps crossing bound: the arc was 450.2 ps at SS (top-signoff-5), of which the tree was about
# 285 ps. The toggle's register is clocked one level ahead of the registers around it, from the net that
# feeds its leaf buffer; its data input has over 500 ps to spare, and the repair below sees its hold.
# Hung on that net directly, the register read 72.0 ps of clock slew at TT against 60 (lane-signoff-5): the
# net runs 30 um to twelve BUFx24 leaf buffers. It gets a BUFx4f of its own beside it, which the strap step
# below places like every tree buffer.
set toggle_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match {u_accum.res_toggle*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match clkbuf_* [$leaf getName]]} {
    error "[$inst getName] is clocked by [$leaf getName], not by a tree buffer"
  }
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $toggle_buffer clkbuf_res_toggle]
  set net [odb::dbNet_create $block clknet_res_toggle]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clocked by [$buffer getName] from [$parent getName], ahead of [$leaf getName]"
}
global_connect

# Clock buffers on the supply straps
# A leaf buffer draws the most current of any lane cell, and between two M5 straps it drew it along the thin
# M1 and M2 rails, which made the lane's worst drop. Each buffer of the tree is moved along its row to
# straddle the nearest pair of VDD and VSS straps, so that its pins sit on the via stacks. Two buffers never
# share a pair in the same or a neighbouring row, because neighbouring rows share a rail. The moves are at
# most a few micrometres, and the buffers stay fixed for legalization and the later stages.
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
proc strap_pairs {straps y_low y_high} {
  set pairs {}
  foreach ground $straps {
    lassign $ground net x0 x1 y0 y1
    if {$net ne "VSS" || $y0 > $y_low || $y1 < $y_high} continue
    foreach power $straps {
      lassign $power net p0 p1 q0 q1
      if {$net eq "VDD" && $q0 <= $y_low && $q1 >= $y_high && ($p0 - $x1 < 100 && $x0 - $p1 < 100)} {
        lappend pairs [expr {(min($x0, $p0) + max($x1, $p1)) / 2}]
      }
    }
  }
  return $pairs
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {fixed x0 y0 x1 y1} {
  foreach box $fixed {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# The tree builder leaves its buffers off the rows, so each goes to the nearest row in that row's orientation.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] [$row getOrient]}]]
set row_height [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set taken {}
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set centre [expr {$x + $width / 2}]
  set row [expr {min(max(round(double($y - $core_y0 * $dbu) / $row_height), 0), [llength $rows] - 1)}]
  lassign [lindex $rows $row] y orient
  set choice {}
  foreach pair [strap_pairs $straps $y [expr {$y + $row_height}]] {
    set distance [expr {abs($pair - $centre)}]
    set x_new [expr {round(double($core_x0 * $dbu) + $site * round(($pair - $width / 2 - $core_x0 * $dbu) / $site))}]
    if {$distance > 6 * $dbu || ($choice ne "" && $distance >= [lindex $choice 0])} continue
    if {[dict exists $taken $pair,[expr {$row - 1}]] || [dict exists $taken $pair,$row] || [dict exists $taken $pair,[expr {$row + 1}]]} continue
    if {$x_new < $core_x0 * $dbu || $x_new + $width > $core_x1 * $dbu} continue
    if {[overlaps $fixed $x_new $y [expr {$x_new + $width}] [expr {$y + $row_height}]]} continue
    set choice [list $distance $pair $x_new]
  }
  if {$choice eq ""} {
    puts "[$inst getName] left in place"
    continue
  }
  lassign $choice distance pair x_new
  dict set taken $pair,$row 1
  $inst setOrient $orient
  $inst setLocation $x_new $y
  $inst setPlacementStatus FIRM
  lappend fixed [list $x_new $y [expr {$x_new + $width}] [expr {$y + $row_height}]]
  set farthest [expr {max($farthest, $distance)}]
  incr moved
}
puts [format "clock buffers on straps: %d, farthest move %.2f um" $moved [expr {double($farthest) / $dbu}]]
detailed_placement

# Port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
# Hold gets 10 ps beyond the constraints' 10 ps: 4 ps for the spread between the estimates and extracted
# wiring near the margin, and 6 ps for what a block can lose in flat timing at the top.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/4_1_cts.odb
