# Delay from each top sample port to its lane pin on the routed top, in one mode at one corner
# Run with openroad from the repository's root. Each lane is read as its timing view, so the path ends at
# the lane pin, as the top's parasitics do.
set mode $::env(SIGNOFF_MODE)
set corner $::env(SAMPLE_CORNER)
set top_build $::env(SAMPLE_TOP_BUILD)
set result $::env(SAMPLE_RESULT)

set top_skip_lef 1
read_db $top_build/6_final.odb
set ::env(TOP_CORNER) $corner
set ::env(TOP_LANE_LIB) $top_build/views/tfe_lane_${mode}_$corner.lib
source flow/scripts/top_libraries.tcl
read_spef $top_build/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/courser_tfe.sdc
set_propagated_clock [all_clocks]

# Ideal edge as the start
# The SDC counts the samples from the lanes' mean arrival. Counted from the ideal edge instead, a
# port's arrival is 0 and the arrival at the lane pin is the path's own delay, with the SDC's driver,
# case analysis and early derate.
set sample_ports [get_ports {lane*_smp_data[*] lane*_smp_valid}]
set_input_delay -clock [get_clocks clk_a] 0 $sample_ports

set out [open $result w]
puts $out "mode $mode corner $corner"
set count 0
set worst 1e9
set worst_port ""
foreach port $sample_ports {
  set name [get_full_name $port]
  if {![regexp {^lane([0-7])_(smp_.*)$} $name -> lane pin_name]} {
    error "unexpected sample port $name"
  }
  set pin [get_pins u_lane$lane/$pin_name]
  if {[llength $pin] != 1} {
    error "no lane pin for $name"
  }
  set early {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend early $arrival
    }
  }
  if {![llength $early]} {
    error "$name reaches [get_full_name $pin] untimed"
  }
  set delay [tcl::mathfunc::min {*}$early]
  puts $out [format "%s %s %.2f" $name [get_full_name $pin] $delay]
  if {$delay < $worst} {
    set worst $delay
    set worst_port $name
  }
  incr count
}
puts $out [format "smallest %.2f ps at %s over %d ports" $worst $worst_port $count]
close $out
puts [format "smallest %.2f ps at %s over %d ports" $worst $worst_port $count]

report_checks -from [get_ports $worst_port] -path_delay min -fields {slew cap input_pins} -digits 2
