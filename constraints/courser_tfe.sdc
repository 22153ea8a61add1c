# courser_tfe constraints in ps and fF, for the modes func_a, func_b and shift
# The mode comes from SIGNOFF_MODE. The flow uses "flow", which is func_a with scan_en and test_mode
# left free, so that the core registers are timed on clk_core and on scan_clk.
# The lanes are hardened blocks here. Where they are read as netlists for flat timing, their own
# clock muxes are set as in the lane's constraints.

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func_a func_b shift flow}} {
  error "courser_tfe.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 889 [get_ports clk_a]
create_clock -name clk_b -period 1333 [get_ports clk_b]
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -setup 40 [get_clocks clk_b]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
if {$mode in {shift flow}} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_clock_uncertainty -setup 150 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]
if {$mode eq "flow"} {
  # Both core clocks pass the core's test clock mux in the flow, but only one of them at a time
  set_clock_groups -physically_exclusive -group clk_core -group scan_clk
}

# Lane clocks and core clock
# Every lane runs on the same sample clock in a mode, and the core's test mux passes clk_core or scan_clk.
# We hold the branches that the mode stops at 0, so only the selected clock reaches the registers. A lane
# read as a netlist is stopped at its mux gates. A lane read as its timing view, which has arcs from both
# sample clocks, is stopped at the clock pin of the branch.
set core_gate [get_pins u_core_clock_mux.u_gate_core.u_icg/GCLK]
set lane_branch_a [get_pins -quiet u_lane*/u_clock_mux.u_gate_a.u_icg/GCLK]
set lane_branch_b [get_pins -quiet u_lane*/u_clock_mux.u_gate_b.u_icg/GCLK]
if {![llength $lane_branch_a]} {
  set lane_branch_a [get_pins u_lane*/clk_a]
  set lane_branch_b [get_pins u_lane*/clk_b]
}
switch $mode {
  func_a -
  flow {
    set lane_clock clk_a
    # clk_a is selected in every lane, so each lane's clk_b branch is stopped
    set_case_analysis 0 $lane_branch_b
  }
  func_b {
    set lane_clock clk_b
    # clk_b is selected in every lane, so each lane's clk_a branch is stopped
    set_case_analysis 0 $lane_branch_a
  }
  shift {
    set lane_clock scan_clk
    # test_mode shuts every lane's clk_a gate
    set_case_analysis 0 $lane_branch_a
    # test_mode shuts every lane's clk_b gate
    set_case_analysis 0 $lane_branch_b
    # test_mode shuts the core's clk_core gate, so the core shifts on scan_clk
    set_case_analysis 0 $core_gate
  }
}
if {$mode eq "shift"} {
  set core_clock scan_clk
} else {
  set core_clock clk_core
}
if {$mode in {func_a func_b}} {
  # The scan clock is held low outside scan test, and its gates are shut by test_mode in any case
  set_case_analysis 0 [get_ports scan_clk]
}

# Test controls
# OpenSTA passes no clock edge through a clock gate whose enable is held at 1, so with test_mode held
# the core registers go untimed. The sign-off modes hold it anyway, because sign-off times them. The
# flow leaves it free, so that placement and repair see the core registers on both clocks.
if {$mode eq "shift"} {
  # Scan shift selects the test clock
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: every chain flop shifts
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func_a func_b}} {
  # Functional operation selects the sample and core clocks
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation: no flop shifts
  set_case_analysis 0 [get_ports scan_en]
} else {
  # test_mode is static for a whole test, so its paths to the clock gates are not timed
  set_false_path -from [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes 10% each way
set history_ram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $history_ram
set_timing_derate -late -cell_delay 1.10 $history_ram

# Sample and Farrow interfaces, against the mean arrival at the lanes' port registers
set lane_outside [at_mean_arrival $lane_clock]
if {[llength [info commands flat_register_reference]]} {
  # Flat timing, with the lanes as netlists, counts these from the lanes' registers alone
  set lane_outside [flat_register_reference $lane_clock lanes]
}
set sample_ports [get_ports {lane*_smp_data[*] lane*_smp_valid}]
set farrow_ports [get_ports {lane*_frw_word[*] lane*_frw_strobe}]
switch $mode {
  func_a -
  flow {
    set sample_delay 444
    set farrow_delay 400
  }
  func_b {
    set sample_delay 667
    set farrow_delay 600
  }
  shift {
    set sample_delay 2500
    set farrow_delay 2500
  }
}
set_input_delay {*}$lane_outside -max $sample_delay $sample_ports
set_input_delay {*}$lane_outside -min 0 $sample_ports
set_output_delay {*}$lane_outside -max $farrow_delay $farrow_ports
set_output_delay {*}$lane_outside -min 0 $farrow_ports

# Packet streams, on the core clock
set core_outside [at_mean_arrival $core_clock]
if {[llength [info commands flat_register_reference]]} {
  # Flat timing counts these from the top's registers alone, as sign-off and the flow do
  set core_outside [flat_register_reference $core_clock top]
}
set packet_inputs [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid}]
set packet_delay [expr {$mode eq "shift" ? 2500 : 550}]
set_input_delay {*}$core_outside -max $packet_delay $packet_inputs
set_input_delay {*}$core_outside -min 0 $packet_inputs
set_output_delay {*}$core_outside -max $packet_delay $packet_outputs
set_output_delay {*}$core_outside -min 0 $packet_outputs

# Scan interface
# Bits 31 to 0 are the lanes' chains on the lane clock, bits 39 to 32 the top's own on the core clock.
# Each takes half its clock's period.
set lane_scan_delay [expr {[get_property [get_clocks $lane_clock] period] / 2}]
set core_scan_delay [expr {[get_property [get_clocks $core_clock] period] / 2}]
set lane_scan_in {}
set lane_scan_out {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend lane_scan_in [get_ports "scan_in\[$bit\]"]
  lappend lane_scan_out [get_ports "scan_out\[$bit\]"]
}
set core_scan_in [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39]}]
if {$mode ne "flow"} {
  lappend core_scan_in [get_ports scan_en]
}
set core_scan_out [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39]}]
set_input_delay {*}$lane_outside -max $lane_scan_delay $lane_scan_in
set_input_delay {*}$lane_outside -min 0 $lane_scan_in
set_output_delay {*}$lane_outside -max $lane_scan_delay $lane_scan_out
set_output_delay {*}$lane_outside -min 0 $lane_scan_out
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
if {$mode eq "flow"} {
  # scan_en switches only in scan test and is held low in functional operation, so the flow times it
  # into the core's 8,700 scan flops on scan_clk, as in shift, and not against a 1 GHz cycle
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_outside -max 2500 [get_ports scan_en]
  set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
  # The core's scan inputs are timed on scan_clk too, so that hold repair sees the shift path, which
  # reaches the register file's gated branches about 40 ps later than clk_core does. Their minimum budget
  # is 50 ps below the shift mode's 0, since flat timing counts it from the mean scan_clk arrival over the
  # lanes' registers as well, 42 ps earlier than over the core's (251.3 against 293.6 ps at FF, run
  # checks-flat-5), where the flow read +6.2 ps and flat timing -12.4 ps on scan_in[33].
  set_input_delay {*}$scan_outside -max -add_delay [expr {[get_property [get_clocks scan_clk] period] / 2}] $core_scan_in
  set_input_delay {*}$scan_outside -min -add_delay -50 $core_scan_in
}
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Crossings between the lanes and the core
# Each is synchronized, or qualified by a synchronized toggle. A lane takes 444 ps of a crossing and the
# top the rest of one clk_a period, 445 ps, so the data settles before the toggle that qualifies it acts.
set crossing_delay 445

# Results: held for 256 lane cycles and captured on the synchronized res_toggle
set result_pins [get_pins {u_lane*/res_tone_re[*] u_lane*/res_tone_im[*] u_lane*/res_power[*] u_lane*/res_toggle}]
# Bound, not timed between the lane clock and clk_core, which are asynchronous
set_max_delay -ignore_clock_latency $crossing_delay -through $result_pins
# No hold check: the receiver samples only after its synchronizer
# (make crossing-hold simulates the top with the lanes and fails if a result bus moves at a capture)
set_false_path -hold -through $result_pins

# Update words: held while a transfer is open and qualified by the lane's synchronized upd_req
set update_pins [get_pins {u_lane*/upd_word[*] u_lane*/upd_req u_lane*/upd_ack}]
# Bound, not timed between clk_core and the lane clock, which are asynchronous
set_max_delay -ignore_clock_latency $crossing_delay -through $update_pins
# No hold check: the word is stable before the toggle moves, and both toggles are synchronized
# (make crossing-hold fails if a lane's update word moves at a load)
set_false_path -hold -through $update_pins

# Clock select: held for 16 core cycles and synchronized on both sides of each lane's mux
set select_pins [get_pins u_lane*/clk_sel]
# Bound, not timed between clk_core and the sample clocks, which are asynchronous
set_max_delay -ignore_clock_latency $crossing_delay -through $select_pins
# No hold check: the lane's synchronizers may take either value
set_false_path -hold -through $select_pins

# Resets
# rst_core_n and rst_lane_n assert asynchronously and are released through reset synchronizers
set reset_ports [get_ports {rst_core_n rst_lane_n[*]}]
# Bound from the pin, since a reset has no clock
set_max_delay -ignore_clock_latency $crossing_delay -from $reset_ports
# No hold check: every release is synchronized
set_false_path -hold -from $reset_ports
