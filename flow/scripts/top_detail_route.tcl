# Top detailed route and antenna check
source [file dirname [info script]]/top_corners.tcl

detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas
# The technology LEF of this kit carries no antenna rules, so the check is run to record that it found nothing.
if { [check_antennas -report_file $build/5_2_antennas.rpt] } {
  repair_antennas
  detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $build/5_2_antennas.rpt
}

if { ![design_is_routed] } {
  error "top has unrouted nets"
}
write_db $build/5_2_route.odb
