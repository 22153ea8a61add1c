# Lane detailed route and antenna check
set ::clock_tree_built 1
source [file dirname [info script]]/lane_setup.tcl
source [file dirname [info script]]/route_report.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas
# The technology LEF of this kit carries no antenna rules, so the check is run to record that it found nothing.
if {[check_antennas -report_file $build/5_2_antennas.rpt]} {
  repair_antennas
  detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $build/5_2_antennas.rpt
}

if {![design_is_routed]} {
  error "lane has unrouted nets"
}
require_clean_route $build/5_2_route_drc.rpt "lane detailed route" $build/5_2_route_unclean.odb
write_db $build/5_2_route.odb
