# The top's constraints with 600 ps of setup uncertainty on clk_core, for the flat timing check to reject
source [file dirname [info script]]/../../constraints/courser_tfe.sdc
set_clock_uncertainty -setup 600 [get_clocks clk_core]
