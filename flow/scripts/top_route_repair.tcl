# Route repair of the top: the nets in the detailed router's remaining violations are routed again
# (repair_route in route_report.tcl), and the stage fails if any violation is left.
#
# It follows the detailed route and the hold buffers' route. The router can stall on a few spots of pin
# access: in the top trial of 2615b60 the detailed route held 26 violations from its 13th pass on and one
# from its 22nd, M2 shorts and end-of-line rules in the north band. The hold-buffer session routes only
# the nets that its delay cells change, but the router also reworks the wires around them: in
# make-signoff-4 it stopped after 64 passes with 20 violations elsewhere (top-eco-24).
source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/route_report.tcl

set report $::env(TOP_REPAIR_DRC)
set stem $::env(TOP_REPAIR_STEM)

foreach {layer adjustment} {M2 0.05 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

puts "violations in $report: [llength [route_violations $report]]"
set report [repair_route $report $stem]
require_clean_route $report "route repair" ${stem}_unclean.odb
if { ![design_is_routed] } {
  error "top has unrouted nets after the route repair"
}
write_db $::env(TOP_REPAIR_OUTPUT)
