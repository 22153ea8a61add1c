# Parasitics of a routed top for the ECO, in a session of its own: extraction drops the router's patches
# from the database it runs on, so that database is never written.
source [file dirname [info script]]/top_corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_SPEF_OUT)
