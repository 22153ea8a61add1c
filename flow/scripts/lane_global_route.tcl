# Lane global route, with timing repair on the routed estimate
set ::clock_tree_built 1
source [file dirname [info script]]/lane_setup.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
# A fifth of each layer is held back for detailed routing. At 25% the lane sized at 54% overflowed by one
# track in a few gcells of the sample-pin band along the south edge, in the incremental route after repair
# (the stage stopped with GRT-0232; usage 29% overall).
set_global_routing_layer_adjustment M2-M6 0.20

# route
# global_route stops on any overflow, so a stage that ends here routed without one.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
# Hold buffers on the scan enable tree pushed a few of its slews past the flops' 320 ps, so the electrical
# repair runs again with a margin.
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/5_1_grt.odb
