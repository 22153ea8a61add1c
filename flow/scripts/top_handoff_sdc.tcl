# Hand-off constraints of the routed top for one mode, with the clock arrivals that the SDC measures
# resolved to the routed tree
set mode $::env(TOP_HANDOFF_MODE)
set top_skip_lef 1
read_db $::env(TOP_BUILD)/6_final.odb
source [file dirname [info script]]/top_libraries.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_spef $::env(TOP_HANDOFF_SPEF)
read_sdc $::env(TOP_SDC)
write_sdc -no_timestamp -digits 3 $::env(TOP_HANDOFF_DIR)/courser_tfe_$mode.sdc
