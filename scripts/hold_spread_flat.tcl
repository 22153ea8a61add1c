# Hold slack at every lane register's data pin in flat timing, for comparison with the lane alone
# Run with sta and the environment of a flat timing session, and SPREAD_OUT set to the table to write.
source [file dirname [info script]]/flat_timing.tcl

set out [open $::env(SPREAD_OUT) w]
puts $out "endpoint\tflat"
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match u_lane* $name]} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6} continue
  puts $out [format "%s\t%.2f" $name $slack]
}
close $out
