// Window sums S0 and S1 per lane, with the leaving entry rebuilt from the new phase
//
// While a lane fills, S0 += P and S1 += f P. Once full, D = P - P_old comes
// from the low 24 bits of the leaving entry, S0 += D and S1 += N P - S0_new.
// The product m P (m = f, or N when full) is made by the fit multiplier. The
// unit also hands the fit the column changes X0 and Q, which are the new sums
// themselves on the event that fills the window. Every step is registered:
// D, then S0 and X0, then the other term of Q, then Q, then S1. The fit's own
// events pass the same steps with X0 and Q set to the lane's sums, negated
// for a clear event, which then zeroes the lane.
module tfe_window
  import tfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [2:0]            in_lane,
  input  logic [PHASE_BITS-1:0] in_phase,
  input  logic [23:0]           leaving_phase,
  input  logic [8:0]            window_len,
  input  logic [LANES-1:0]      lane_clear,
  input  logic [LANES-1:0]      lane_hold,
  input  logic [PHASE_BITS-1:0] product,
  // own events of the fit
  input  logic                  own_valid,
  input  logic                  own_select,
  input  logic [2:0]            own_lane,
  input  logic                  own_clear,
  input  logic                  own_first,
  // to the fit
  output logic                  fit_start,
  output logic [2:0]            fit_lane,
  output logic [8:0]            fit_count,
  output logic [PHASE_BITS-1:0] fit_change_s0,
  output logic [PHASE_BITS-1:0] fit_change_s1,
  output logic                  fit_enable,
  output logic [LANES-1:0]      window_full,
  output logic [LANES-1:0]      clear_done,
  output logic [71:0]           fill_counts
);

  logic [PHASE_BITS-1:0] sum0 [LANES];
  logic [PHASE_BITS-1:0] sum1 [LANES];
  logic [8:0] fill [LANES];

  // Stage valids
  logic event_valid;
  logic valid_change;
  logic valid_sum0;
  logic valid_other;
  logic valid_change1;
  logic valid_sum1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_change <= 1'b0;
      valid_sum0 <= 1'b0;
      valid_other <= 1'b0;
      valid_change1 <= 1'b0;
      valid_sum1 <= 1'b0;
    end else begin
      valid_change <= event_valid;
      valid_sum0 <= valid_change;
      valid_other <= valid_sum0;
      valid_change1 <= valid_other;
      valid_sum1 <= valid_change1;
    end
  end

  // Lane selection
  // The lane and phase from the unwrap, and the fit's own lane, hold for at
  // least eight cycles after they arrive, so every stage below reads them
  // directly.
  logic [2:0] select;
  logic [PHASE_BITS-1:0] lane_sum0;
  logic [PHASE_BITS-1:0] lane_sum1;
  logic [8:0] lane_fill;

  assign event_valid = in_valid | own_valid;
  assign select = own_select ? own_lane : in_lane;
  assign lane_sum0 = sum0[select];
  assign lane_sum1 = sum1[select];
  assign lane_fill = fill[select];
  assign fit_lane = select;

  // Full test and copies of the lane's sums
  logic entry_clk;
  logic full;
  logic own;
  logic own_negate;
  logic own_restart;
  logic [PHASE_BITS-1:0] old_sum0;
  logic [PHASE_BITS-1:0] old_sum1;

  assign fit_start = event_valid;
  assign fit_count = (lane_fill == window_len) ? window_len : lane_fill;

  tfe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    full <= lane_fill == window_len;
    own <= own_valid;
    own_negate <= own_clear;
    own_restart <= own_first;
    old_sum0 <= lane_sum0;
    old_sum1 <= lane_sum1;
  end

  // Rebuilt change of the leaving entry, D = P - P_old
  logic change_clk;
  logic [23:0] change;
  logic [PHASE_BITS-1:0] change_extended;

  tfe_clock_gate u_change_gate (
    .clk         (clk),
    .enable      (valid_change),
    .test_enable (scan_en),
    .gclk        (change_clk)
  );

  always_ff @(posedge change_clk) begin
    change <= in_phase[23:0] - leaving_phase;
  end

  assign change_extended = PHASE_BITS'($signed(change));

  // S0 and the S0 column change
  logic sum0_clk;
  logic [PHASE_BITS-1:0] new_sum0;
  logic [PHASE_BITS-1:0] held_sum0;
  logic keep;

  assign new_sum0 = old_sum0 + (full ? change_extended : in_phase);

  tfe_clock_gate u_sum0_gate (
    .clk         (clk),
    .enable      (valid_sum0),
    .test_enable (scan_en),
    .gclk        (sum0_clk)
  );

  always_ff @(posedge sum0_clk) begin
    held_sum0 <= new_sum0;
    if (own)
      fit_change_s0 <= own_negate ? -old_sum0 : old_sum0;
    else
      fit_change_s0 <= full ? change_extended : new_sum0;
  end

  // Lanes in theta
  // counted marks the lanes whose events update theta; during a recompute a
  // lane joins with its rebuild event. included marks the lanes whose sums
  // are in theta, which a clear event takes out again.
  logic [LANES-1:0] counted;
  logic [LANES-1:0] included;
  logic [LANES-1:0] lane_bit;
  logic result_enable;
  logic own_enable;

  assign lane_bit = LANES'(1) << select;
  assign result_enable = ~lane_clear[select] & counted[select] & (full | (lane_fill == window_len - 9'd1));
  assign own_enable = own_negate ? included[select] : full;

  // An event of a lane being cleared is dropped here
  always_ff @(posedge clk) begin
    if (rst) begin
      keep <= 1'b0;
      fit_enable <= 1'b0;
      counted <= '1;
      included <= '0;
    end else if (valid_sum0) begin
      keep <= own ? own_negate : ~lane_clear[select];
      fit_enable <= own ? own_enable : result_enable;
      if (own && !own_negate) begin
        counted <= (own_restart ? '0 : counted) | lane_bit;
        included <= ((own_restart ? '0 : included) & ~lane_bit) | (full ? lane_bit : '0);
      end else if (own) begin
        included <= included & ~lane_bit;
      end else if (result_enable) begin
        included <= included | lane_bit;
      end
    end
  end

  // S1 column change, Q = m P - S0_new when full and m P + S1 while filling
  logic other_clk;
  logic change1_clk;
  logic [PHASE_BITS-1:0] other_term;
  logic [PHASE_BITS-1:0] base_sum1;
  logic [PHASE_BITS-1:0] new_sum1;

  tfe_clock_gate u_other_gate (
    .clk         (clk),
    .enable      (valid_other),
    .test_enable (scan_en),
    .gclk        (other_clk)
  );

  always_ff @(posedge other_clk) begin
    other_term <= full ? ~held_sum0 : old_sum1;
    base_sum1 <= full ? old_sum1 : '0;
  end

  tfe_clock_gate u_change1_gate (
    .clk         (clk),
    .enable      (valid_change1),
    .test_enable (scan_en),
    .gclk        (change1_clk)
  );

  always_ff @(posedge change1_clk) begin
    if (own)
      fit_change_s1 <= own_negate ? -old_sum1 : old_sum1;
    else
      fit_change_s1 <= product + other_term + PHASE_BITS'(full);
  end

  assign new_sum1 = base_sum1 + fit_change_s1;

  // Lane state
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic state_clk;
    logic load;
    logic [PHASE_BITS-1:0] lane_s0;
    logic [PHASE_BITS-1:0] lane_s1;
    logic [8:0] lane_count;

    assign load = valid_sum1 & keep & (select == 3'(k));

    tfe_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst || own) begin
        lane_s0 <= '0;
        lane_s1 <= '0;
        lane_count <= '0;
      end else begin
        lane_s0 <= held_sum0;
        lane_s1 <= new_sum1;
        if (!full)
          lane_count <= lane_count + 9'd1;
      end
    end

    assign sum0[k] = lane_s0;
    assign sum1[k] = lane_s1;
    assign fill[k] = lane_count;
    assign fill_counts[9*k +: 9] = lane_count;
    assign window_full[k] = (lane_count == window_len) & ~lane_clear[k] & ~lane_hold[k];
    // a clear event zeroes the lane here
    assign clear_done[k] = load & own;
  end

endmodule
