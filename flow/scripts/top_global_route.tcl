# Top global route, with timing repair on the routed estimate
source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_padding.tcl
read_flow_constraints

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
