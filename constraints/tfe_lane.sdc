# tfe_lane constraints in ps and fF, for the modes func_a, func_b and shift
# The mode comes from SIGNOFF_MODE. The flow uses "flow", which is func_a with scan_en left free,
# so that placement and repair also see the shift paths.

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func_a func_b shift flow}} {
  error "tfe_lane.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 889 [get_ports clk_a]
create_clock -name clk_b -period 1333 [get_ports clk_b]
set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -setup 40 [get_clocks clk_b]
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_clock_uncertainty -setup 150 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# Lane clock
# The glitch-free mux passes one clock in each mode. We hold the gated output of the other sample clock's
# branch at 0, so that only the selected clock reaches the lane's registers while the mux's own flops keep
# both clocks.
set gate_a [get_pins u_clock_mux.u_gate_a.u_icg/GCLK]
set gate_b [get_pins u_clock_mux.u_gate_b.u_icg/GCLK]
switch $mode {
  func_a -
  flow {
    set lane_clock clk_a
    # clk_a is selected, so the clk_b branch is stopped
    set_case_analysis 0 $gate_b
  }
  func_b {
    set lane_clock clk_b
    # clk_b is selected, so the clk_a branch is stopped
    set_case_analysis 0 $gate_a
  }
  shift {
    set lane_clock scan_clk
    # test_mode shuts the clk_a gate
    set_case_analysis 0 $gate_a
    # test_mode shuts the clk_b gate
    set_case_analysis 0 $gate_b
  }
}
if {$mode ne "shift"} {
  # The scan clock is held low outside scan test, and its gate is shut by test_mode in any case
  set_case_analysis 0 [get_ports scan_clk]
}

# Test controls
# test_mode is static, and scan_en is held in each signed-off mode. The flow leaves scan_en free.
if {$mode eq "shift"} {
  # Scan shift selects the test clock
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: every chain flop shifts
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional operation selects the sample clocks
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func_a func_b}} {
  # Functional operation: no flop shifts
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Views for the top are written without input drivers, because write_timing_model adds the driver to every arc.
if {![info exists ::tfe_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Sample and Farrow interfaces
# The lane's budgets are the top's plus the top's own share between its port and the lane pin: the port
# buffer (BUFx4, about 25 ps at SS) and up to 15 um of wire in the south channel, 40 ps in all. An input
# may arrive 40 ps later than at the top's port, and an output must leave 40 ps earlier.
#   smp_* in:  444 + 40 = 484 ps (func_a), 667 + 40 = 707 ps (func_b)
#   frw_* out: 400 + 40 = 440 ps (func_a), 600 + 40 = 640 ps (func_b)
# In shift these ports only need to hold still, and take half the scan_clk period.
set outside [at_mean_arrival $lane_clock]
set sample_ports [get_ports {smp_data[*] smp_valid}]
set farrow_ports [get_ports {frw_word[*] frw_strobe}]
switch $mode {
  func_a -
  flow {
    set sample_delay 484
    set farrow_delay 440
  }
  func_b {
    set sample_delay 707
    set farrow_delay 640
  }
  shift {
    set sample_delay 2500
    set farrow_delay 2500
  }
}
set_input_delay {*}$outside -max $sample_delay $sample_ports

# Every sample passes the top's port buffer and its wire before the lane pin, at least 11.47 ps in any mode
# at FF on the routed top, so the lane counts its samples from 11 ps. The flow still repairs them from 0:
# flat timing asks +10 ps of hold on each sample and counts it from a register in another lane, which read
# the worst samples about 11 ps below the lane's own slack counted from 0.
set sample_hold [expr {$mode eq "flow" ? 0 : 11}]
set_input_delay {*}$outside -min $sample_hold $sample_ports
set_output_delay {*}$outside -max $farrow_delay $farrow_ports
set_output_delay {*}$outside -min 0 $farrow_ports

# Scan interface
# The chain ports run on the lane clock in every mode and take half its period.
# scan_en gets a delay in every mode, so that it stays timed wherever it is not held.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_delay [expr {[get_property [get_clocks $lane_clock] period] / 2}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Crossings
# Every crossing is synchronized or qualified by a synchronized toggle, so only its delay is bounded.
# The lane takes half a clk_a period, 444 ps, and the top the rest of one period, so the data settles
# before the synchronized toggle that qualifies it can act.
set crossing_delay 444

# Results to the core: held for 256 lane cycles, qualified by the synchronized res_toggle
set result_ports [get_ports {res_tone_re[*] res_tone_im[*] res_power[*] res_toggle}]
# Bound, not timed against clk_core, which the lane does not have
set_max_delay -ignore_clock_latency $crossing_delay -to $result_ports
if {$mode eq "flow"} {
  # The top reads this path through the lane's view, whose arc also holds the lane's clock tree (about
  # 250 ps at SS), against its own 445 ps: the view's arc to res_toggle was 450.2 ps (top-signoff-5). The
  # flow therefore repairs the result ports to 130 ps from their registers, into the 12 fF that the top's
  # nets to the north band present (12.3 fF on res_toggle, top-final-5).
  set_max_delay -ignore_clock_latency 130 -to $result_ports
  set_load 12 $result_ports
}
# No hold check: the receiver samples only after its synchronizer
set_false_path -hold -to $result_ports

# Update words from the core: upd_word is held while a transfer is open and qualified by the synchronized upd_req
set update_ports [get_ports {upd_word[*] upd_req}]
# Bound, not timed against clk_core, which the lane does not have
set_max_delay -ignore_clock_latency $crossing_delay -from $update_ports
# No hold check: upd_word is stable before upd_req toggles, and upd_req is synchronized
set_false_path -hold -from $update_ports
# upd_ack goes back to the core's synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -to [get_ports upd_ack]
if {$mode eq "flow"} {
  # As for the result ports: the top reads upd_ack through the lane's view, whose arc holds the lane's clock
  # tree (425.6 ps at 12.3 fF in trial lane-route-7, against the top's 445 ps)
  set_max_delay -ignore_clock_latency 130 -to [get_ports upd_ack]
  set_load 12 [get_ports upd_ack]
}
# No hold check: the core's synchronizer samples it asynchronously
set_false_path -hold -to [get_ports upd_ack]

# Clock select and reset
# clk_sel is held for 16 ns after each change and is synchronized on both sides of the mux
set_max_delay -ignore_clock_latency $crossing_delay -from [get_ports clk_sel]
# No hold check: the synchronizer's first stage may take either value
set_false_path -hold -from [get_ports clk_sel]
# rst_n asserts asynchronously and is released through the reset synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from [get_ports rst_n]
# No hold check: the release is synchronized
set_false_path -hold -from [get_ports rst_n]

# Mux interlock
# Each side's enable reaches the other side's first flop, which is a synchronizer on the other clock.
set a_enable [get_cells u_clock_mux.a_enable*]
set b_enable [get_cells u_clock_mux.b_enable*]
set a_sync [get_cells u_clock_mux.a_sync*]
set b_sync [get_cells u_clock_mux.b_sync*]
# clk_a and clk_b are asynchronous, so the enable is bounded rather than timed between the two clocks
set_max_delay -ignore_clock_latency $crossing_delay -from $a_enable -to $b_sync
# No hold check between asynchronous clocks
set_false_path -hold -from $a_enable -to $b_sync
# clk_a and clk_b are asynchronous, so the enable is bounded rather than timed between the two clocks
set_max_delay -ignore_clock_latency $crossing_delay -from $b_enable -to $a_sync
# No hold check between asynchronous clocks
set_false_path -hold -from $b_enable -to $a_sync
