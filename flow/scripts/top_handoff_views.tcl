# Hand-off view of the routed top: the Liberty of one mode and one corner
set corner $::env(TOP_CORNER)
set mode $::env(TOP_HANDOFF_MODE)
set top_skip_lef 1
read_db $::env(TOP_BUILD)/6_final.odb
source [file dirname [info script]]/top_libraries.tcl

# The views take the SDC without its input drivers, because write_timing_model would count the driver
# into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set file [open $::env(TOP_SDC)]
set text [read $file]
close $file
if { [regsub -all -line {^set_driving_cell .*$} $text {} text] != 1 } {
  error "$::env(TOP_SDC): expected one set_driving_cell line"
}
set sdc $::env(TOP_HANDOFF_DIR)/courser_tfe_${mode}_${corner}_views.sdc
set file [open $sdc w]
puts $file $text
close $file
read_spef $::env(TOP_HANDOFF_SPEF)
read_sdc $sdc

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so with test_mode held
# the core registers behind the test clock mux would give the view no packet or core scan arcs.
# We free test_mode, as the timing reports do, and leave it untimed. In shift scan_en is freed as
# well, since it holds the enables of the core's DC clock gates. The gates of the clocks that the
# mode stops stay held, so a view carries only its mode's clocks.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
}

set name courser_tfe_${mode}_$corner
write_timing_model -library_name $name -cell_name courser_tfe $::env(TOP_HANDOFF_DIR)/$name.lib
