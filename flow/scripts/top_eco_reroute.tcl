# Route repair after the top's hold buffers (repair_route in route_report.tcl). The stage fails if any
# violation is left.
#
# The hold-buffer session routes only the nets that its delay cells change, but the router also reworks the
# wires around them. In make-signoff-4 one delay cell changed two nets, and the router stopped after 64 passes
# with 20 violations elsewhere (shorts on M3 around a scan_en tree net and on M6 between two nets near the
# north edge, run top-eco-24), which the session wrote to its database without a word.
source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/route_report.tcl

set report $::env(TOP_ECO_DRC)
set output $::env(TOP_ECO_REROUTE_OUTPUT)

foreach {layer adjustment} {M2 0.05 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

puts "violations after the hold buffers' route: [llength [route_violations $report]]"
set report [repair_route $report $build/5_3_eco_reroute]
set found [route_violations $report]
if { [llength $found] > 0 } {
  error "route repair: [llength $found] violations left after three rounds"
}
if { ![design_is_routed] } {
  error "top has unrouted nets after the route repair"
}
write_db $output
puts "route repair: no violation left"
