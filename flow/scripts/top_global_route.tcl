# Top global route, with timing repair on the routed estimate
source [file dirname [info script]]/top_corners.tcl
read_flow_constraints

# Scan enable trunk
# The lane views time scan_en only in shift, so the flow saw no check at the lanes' scan_en pins, and
# slew repair strung them on one chain of 30 buffers with the core's 8,700 scan enables: 2.1 ns from
# the port to lane 0 and -300 ps of shift setup in flat timing (run checks-flat-3). The lanes get a
# binary trunk of their own instead, in the first row above them, driven from the port buffer, and the
# buffers that then drive nothing go.
set row_height 0.27
set site_width 0.054
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tfe_lane" } {
    lappend lanes [list [lindex [$inst getLocation] 0] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if { [llength $lanes] != 8 } {
  error "expected 8 lanes, found [llength $lanes]"
}
set port_net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads $iterm
  }
}
if { [llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  error "scan_en: expected one port buffer"
}
set trunk_root [[[lindex $port_loads 0] getInst] findITerm Y]
set old_nets {}
set pins {}
foreach lane $lanes {
  set iterm [$lane findITerm scan_en]
  set box [$iterm getBBox]
  lappend old_nets [[$iterm getNet] getName]
  lappend pins [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] $iterm]
}
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set trunk_y [expr {$core_y0 + (ceil(($lane_top / double($dbu) + 1.08 - $core_y0) / $row_height) + 1) * $row_height}]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_nets {}
proc scan_trunk {pins level index input_net} {
  set x [expr {0.5 * ([lindex $pins 0 0] + [lindex $pins end 0])}]
  set name scan_en_trunk_${level}_$index
  set inst [odb::dbInst_create $::block $::trunk_master ${name}_buffer]
  set width [$::trunk_master getWidth]
  set site [expr {round($::site_width * $::dbu)}]
  set origin [expr {round($::core_x0 * $::dbu)}]
  set y [expr {round($::trunk_y * $::dbu)}]
  foreach row [$::block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [expr {$origin + round(($x * $::dbu - 0.5 * $width - $origin) / $site) * $site}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $name
  if { [llength $pins] == 2 } {
    foreach pin $pins {
      [lindex $pin 1] disconnect
      [lindex $pin 1] connect $net
    }
  } else {
    set half [expr {[llength $pins] / 2}]
    scan_trunk [lrange $pins 0 [expr {$half - 1}]] [expr {$level + 1}] [expr {2 * $index}] $net
    scan_trunk [lrange $pins $half end] [expr {$level + 1}] [expr {2 * $index + 1}] $net
  }
}
scan_trunk $pins 0 0 [$trunk_root getNet]
set removed 0
set pending [lsort -unique $old_nets]
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if { $loads || [llength [$net getBTerms]] || $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $input ne "NULL" } {
    lappend pending [$input getName]
  }
}
puts "scan_en trunk: [llength $trunk_nets] nets in the row at $trunk_y um, $removed buffers removed"
global_connect
detailed_placement
foreach name $trunk_nets {
  set_dont_touch [get_nets $name]
}

# route
# The tree builder gives every clock net double spacing, about 2,000 nets here, and the router then spent
# its congestion passes taking the rule off one net at a time, so the rule comes off every net up front.
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# The north band between the middle SRAM pairs, where the shared logic sits, is short of horizontal
# tracks: with 15% taken off every layer it kept about 700 gcells over, on M4 and M6 most. The horizontal
# layers keep their full capacity and the vertical ones, which have room, lose 10%.
foreach {layer adjustment} {M2 0.05 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns

# repair
# Margins: on extracted wiring, run top-signoff-1 read slews up to 30% above this estimate (a BUFx5 net
# over 86 um: 390 ps against the 320 ps limit) and setup 62 ps worse (-24.2 here, -86.4 at sign-off), so
# slew and capacitance are repaired to 40% and 20% inside their limits and setup to 40 ps. A margin of 30%
# left 15 pins over the limit at sign-off (run top-signoff-3), on scan-enable nets of 54 pins over 70 um,
# whose extracted slew came out 1.6 times the placement estimate (330 ps against 206).
# Hold margins as at the tree: this estimate read unbuffered hops 2.6 ps better than extraction at the
# 95th percentile and other paths 5.7 ps (top-grt-16).
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100
set hop_pins [scan_hop_pins]
set_false_path -hold -to $hop_pins
repair_timing -hold -hold_margin 16
unset_path_exceptions -hold -to $hop_pins
repair_timing -hold -hold_margin 9
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
write_db $build/5_1_grt.odb
