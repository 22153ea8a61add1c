# Top detailed route and antenna check
source [file dirname [info script]]/top_corners.tcl

# Clock gates reached on their M2 bars
# Each clock gate of the kit draws V1 cuts in its pins, under M2 bars that join the pin's M1 stubs, off the
# routing grid. The technology LEF gives V1 only its 18 nm spacing, while the kit's deck asks 23 nm corner
# to corner (V1.S.2). The router dropped 161 V1 cuts on gate pins' M1 stubs in the fifth pass's route, and one
# of them lay 20.6 nm corner to corner from an ICGx8DC's own CLK cut: the V1.S.2 marker of runs
# top-signoff-5 and top-signoff-8. A V1 obstruction over the outline of every DC gate master in the design
# (ICGx8DC and its kin, whose four pins all have M2 bars) leaves the router the M2 bars alone (trial top-route-7, the band's north-west 70 x 55 um routed
# alone: no router V1 inside any gate's outline). The obstruction stays in the gate masters of the later
# databases; the GDS takes the gates' layout from the kit. A plain gate's ENA is an M1 stub alone, which the
# obstruction left with no access point (ICGx2 of the core clock mux, DRT-0073), so plain gates are left out.
set v1 [[[ord::get_db] getTech] findLayer V1]
set gate_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG*DC_* [$master getName]] && [lsearch -exact $gate_masters $master] < 0 } {
    lappend gate_masters $master
  }
}
foreach master $gate_masters {
  odb::dbBox_create $master $v1 0 0 [$master getWidth] [$master getHeight]
  puts "V1 obstruction over [$master getName]"
}

source [file dirname [info script]]/top_strap_ends.tcl
trim_strap_ends $block

# The router stops after 30 passes, and the route repair takes what is left. In the trial of 2615b60 it
# came to one violation in 22 passes and then held it for 20 more, the later ones several minutes each.
detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 30 \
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

write_db $build/5_2_route_routed.odb
