# Timing of the routed top in one mode at one corner, from its extracted parasitics
source [file dirname [info script]]/top_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so in every signed-off mode the
# core registers behind the test clock mux would go untimed. We free test_mode again and leave it untimed
# as the static input that it is.
set mode $::env(SIGNOFF_MODE)
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
read_spef $build/6_final.spef

set lane_clock [dict get {func_a clk_a func_b clk_b shift scan_clk} $mode]
set core_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]

sta::redirect_file_begin $::env(TOP_REPORT)
puts "mode $mode, corner $corners, lane view $::env(TOP_LANE_VIEW)"

puts "\n== lane clock pins"
puts "lane  pin  earliest  latest (ps)"
set latest {}
foreach pin [lsort -dictionary [lmap lane_pin [get_pins u_lane*/$lane_clock] {get_full_name $lane_pin}]] {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  lappend latest $late
  puts [format "%s  %.1f  %.1f" $pin $early $late]
}
puts [format "spread of the latest arrivals %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]]

puts "\n== core clock"
report_clock_latency -clocks $core_clock -digits 1
report_clock_skew -setup -digits 1

puts "\n== setup"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1
puts "\n== hold"
report_checks -path_delay min -group_path_count 3 -digits 1

puts "\n== summary"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
