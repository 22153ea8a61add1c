# Lane port buffers, electrical repair and setup repair on the global placement
source [file dirname [info script]]/lane_setup.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns
write_db $build/3_2_repair.odb
