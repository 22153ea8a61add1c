# Hand-off views of the routed top: the Liberty of one mode and one corner, and the abstract LEF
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

set name courser_tfe_${mode}_$corner
write_timing_model -library_name $name -cell_name courser_tfe $::env(TOP_HANDOFF_DIR)/$name.lib
if { $corner eq "SS" && $mode eq "func_a" } {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_HANDOFF_DIR)/courser_tfe.lef
}
