// Round-robin arbiter from the receivers to the estimator
//
// The next lane to grant is chosen one cycle ahead into a register, so the
// event mux runs from a flop. A result can be granted from the second cycle
// after its capture. Priority starts at the lane after the last granted one,
// and a blocked lane (from the start of its clear until its clear event has
// zeroed it in the window) is never granted, even when it was chosen.
module tfe_arbiter
  import tfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [LANES-1:0]                  pending,
  input  logic [LANES-1:0]                  lane_blocked,
  input  logic [LANES-1:0][RESULT_BITS-1:0] tone_re,
  input  logic [LANES-1:0][RESULT_BITS-1:0] tone_im,
  input  logic [LANES-1:0][RESULT_BITS-1:0] power,
  input  logic                              evt_ready,
  output logic [LANES-1:0]                  grant,
  output logic                              evt_valid,
  output logic [2:0]                        evt_lane,
  output logic [RESULT_BITS-1:0]            evt_tone_re,
  output logic [RESULT_BITS-1:0]            evt_tone_im,
  output logic [RESULT_BITS-1:0]            evt_power
);

  logic [LANES-1:0] request;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] lowest;
  logic [LANES-1:0] choice;
  logic [LANES-1:0] winner;

  assign request = pending & ~lane_blocked;
  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;

  // lowest set bit
  assign lowest = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (rst)
      choice <= '0;
    else
      choice <= lowest;
  end

  assign winner = choice & request;
  assign evt_valid = evt_ready & (winner != '0);
  assign grant = evt_ready ? winner : '0;

  // lanes above the last granted one
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (evt_valid) begin
      after_last <= ~(winner | (winner - 1'b1));
    end
  end

  // event mux
  always_comb begin
    evt_lane = '0;
    evt_tone_re = '0;
    evt_tone_im = '0;
    evt_power = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (choice[lane]) begin
        evt_lane = evt_lane | 3'(lane);
      end
      evt_tone_re = evt_tone_re | (tone_re[lane] & {RESULT_BITS{choice[lane]}});
      evt_tone_im = evt_tone_im | (tone_im[lane] & {RESULT_BITS{choice[lane]}});
      evt_power = evt_power | (power[lane] & {RESULT_BITS{choice[lane]}});
    end
  end

endmodule
