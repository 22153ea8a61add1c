# Parasitics of the routed lane for the ECO, in a session of its own
# Extraction drops the router's patches from the database it runs on, so that database is not written.
set ::clock_tree_built 1
source [file dirname [info script]]/lane_setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LANE_SPEF_OUT)
