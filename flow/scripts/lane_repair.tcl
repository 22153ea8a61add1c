# Lane port buffers, electrical repair and setup repair on the global placement
source [file dirname [info script]]/lane_setup.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

buffer_ports -inputs
# The result and update ports drive the top's nets to the north band (12.3 fF on res_toggle, top-final-5),
# where a BUFx2 gave the lane view's arc to res_toggle 450.2 ps against the top's 445 ps bound.
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L
repair_design
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns
write_db $build/3_2_repair.odb
