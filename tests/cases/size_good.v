// Small netlist for the size report's self-test: one packet engine register and its inverter
module courser_tfe(clk_core, pkt_in_valid, pkt_out_valid);
  input clk_core;
  input pkt_in_valid;
  output pkt_out_valid;
  wire _1_;
  INVx1_ASAP7_75t_L _2_ (
    .A(pkt_in_valid),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_L \u_packet.out_valid$_DFF_P_  (
    .CLK(clk_core),
    .D(_1_),
    .QN(pkt_out_valid)
  );
endmodule
