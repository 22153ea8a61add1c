# Shift view of the routed lane for the hand-off, with the chains' first and last flops timed
# The build's own lane view holds scan_en at 1, and OpenSTA passes no edge through a clock gate
# whose enable is held at 1, so the flops behind the lane's DC clock gates, where the chains
# start, leave scan_in without an arc. This view frees scan_en as well as test_mode, as the
# top's shift view does, which adds the capture paths on scan_clk.
set corner $::env(TOP_CORNER)
set top_skip_lef 1
set ::env(TOP_LANE_LIB) ""
read_db $::env(TOP_LANE_ODB)
source [file dirname [info script]]/top_libraries.tcl

set ::clock_tree_built 1
set ::tfe_views 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_LANE_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_LANE_SPEF)

set name tfe_lane_shift_$corner
write_timing_model -library_name $name -cell_name tfe_lane $::env(TOP_HANDOFF_LANE_DIR)/$name.lib
