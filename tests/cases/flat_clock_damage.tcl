# Lane 3's clk_b gate slowed to 150 ps, for the clock check to reject: its func_b insertion moves away from func_a
set_assigned_delay -cell -from [get_pins u_lane3/u_clock_mux.u_gate_b.u_icg/CLK] -to [get_pins u_lane3/u_clock_mux.u_gate_b.u_icg/GCLK] 150
