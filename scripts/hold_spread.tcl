# Hold slack of the routed lane at FF under the flow's two estimates and under its extracted parasitics
# Run with openroad, with the lane flow's environment, LANE_INPUT set to the global-route database (whose
# netlist is the routed one), LANE_SPEF to the routed parasitics and SPREAD_OUT to the table to write.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scripts/lane_setup.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Endpoints by kind
# A scan hop ends on an SI pin, the sample inputs end on the L0 registers that the smp_* ports feed, and the
# rest are the paths between registers and the other ports.
set ends {}
foreach pin [all_registers -data_pins] {
  lappend ends $pin
}
foreach port [all_outputs] {
  lappend ends $port
}

proc end_kind {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::sample_loads $name]} {
    return sample
  }
  if {[string match */SI $name]} {
    return scan
  }
  return register
}

proc collect {label} {
  foreach pin $::ends {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} continue
    dict set ::slacks([get_full_name $pin]) $label $slack
  }
  puts "$label: [report_worst_slack -min -digits 2]"
}

# placement estimate, as at the tree stage
estimate_parasitics -placement
collect placement

set sample_loads {}
foreach end [find_timing_paths -from [get_ports {smp_data[*] smp_valid}] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set sample_loads [get_full_name [$end pin]] 1
}
puts "sample endpoints: [dict size $sample_loads]"

# global-route estimate
estimate_parasitics -global_routing
collect global_route

# extracted
read_spef $::env(LANE_SPEF)
collect extracted

set out [open $::env(SPREAD_OUT) w]
puts $out "endpoint\tkind\tplacement\tglobal_route\textracted"
foreach pin $ends {
  set name [get_full_name $pin]
  if {![info exists slacks($name)]} continue
  set row [list $name [end_kind $pin]]
  foreach label {placement global_route extracted} {
    lappend row [expr {[dict exists $slacks($name) $label] ? [format %.2f [dict get $slacks($name) $label]] : ""}]
  }
  puts $out [join $row \t]
}
close $out
