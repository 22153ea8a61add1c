# Route repair after the top's hold buffers: the nets in the detailed router's remaining violations lose their
# wires and are routed again, up to three rounds. The stage fails if any violation is left.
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

set found [route_violations $report]
puts "violations after the hold buffers' route: [llength $found]"
for {set round 1} {[llength $found] > 0 && $round <= 3} {incr round} {
  # Each violation's signal nets lose their wires; where a violation has a data net, its clock nets keep
  # theirs, so that the clock tree's wiring moves only where a clock net meets nothing but other clock nets
  # or fixed shapes.
  set nets [dict create]
  foreach sources $found {
    set data {}
    set clock {}
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      if { [$net getSigType] eq "CLOCK" } {
        lappend clock $name
      } else {
        lappend data $name
      }
    }
    foreach name [expr {[llength $data] ? $data : $clock}] {
      dict set nets $name 1
    }
  }
  if { [dict size $nets] == 0 } {
    error "round $round: [llength $found] violations name no signal net with a wire"
  }
  global_route -start_incremental
  foreach name [dict keys $nets] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_reroute_congestion.rpt
  puts "round $round: wires taken up: [join [lsort [dict keys $nets]] {, }]"
  set drc $build/5_3_eco_reroute_drc_$round.rpt
  detailed_route -output_drc $drc -verbose 1
  set found [route_violations $drc]
  puts "round $round: violations after the route: [llength $found]"
}
if { [llength $found] > 0 } {
  error "route repair: [llength $found] violations left after three rounds"
}
if { ![design_is_routed] } {
  error "top has unrouted nets after the route repair"
}
write_db $output
puts "route repair: no violation left"
