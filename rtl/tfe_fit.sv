// Fit engine: theta = sum of M(:, k) S0_k + M(:, 8 + k) S1_k over full lanes
//
// One multiplier (44-bit operand times 32-bit signed coefficient, product
// modulo 2^44) serves eight products per event: the window product m P, the
// six column products of the changed lane, and the weight times skew for the
// word. The multiplier has four register stages, so an event's slots spread
// over eleven cycles. Events enter only in every eighth cycle and no two slot
// offsets are equal modulo eight, so overlapping events never want the
// multiplier together. A lane clear and a recompute use the same slots: we
// put our own events into the window's free event slots, one that takes a
// cleared lane's sums out of theta, and eight that rebuild theta lane by lane
// after a commit, so results never wait for either.
module tfe_fit
  import tfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      lane_clear,
  input  logic                  matrix_write,
  input  logic                  commit,
  // window event slots: one next cycle, and a result in it
  input  logic                  slot_next,
  input  logic                  result_next,
  // own events, to the window unit
  output logic                  own_valid,
  output logic                  own_select,
  output logic [2:0]            own_lane,
  output logic                  own_clear,
  output logic                  own_first,
  output logic [LANES-1:0]      lane_hold,
  input  logic [LANES-1:0]      clear_done,
  // event, from the window unit
  input  logic                  start,
  input  logic [2:0]            lane,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [8:0]            count,
  input  logic [PHASE_BITS-1:0] change_s0,
  input  logic [PHASE_BITS-1:0] change_s1,
  input  logic                  fit_enable,
  input  logic                  windows_ready,
  input  logic [63:0]           weights,
  // coefficient read port, data one cycle after the address
  output logic [1:0]            coef_row,
  output logic [3:0]            coef_col,
  input  logic [COEF_BITS-1:0]  coef_value,
  // results
  output logic [PHASE_BITS-1:0] product,
  output logic [THETA_BITS-1:0] delay,
  output logic [THETA_BITS-1:0] drift,
  output logic                  word_prepare,
  output logic                  word_request,
  output logic                  word_allowed,
  output logic [2:0]            word_lane,
  output logic                  matrix_dirty,
  output logic                  recompute_busy
);

  localparam int DIGITS = COEF_BITS / 2;
  localparam int COPIES = 4;
  localparam int LAST_STEP = 10;

  typedef struct packed {
    logic       accumulate;
    logic       enable;
    logic [1:0] row;
    logic       replace;
    logic       word;
    logic       word_allowed;
    logic [2:0] lane;
  } tag_t;

  // Operand selection
  localparam logic [2:0] FROM_PHASE = 3'd0;
  localparam logic [2:0] FROM_CHANGE_S0 = 3'd1;
  localparam logic [2:0] FROM_CHANGE_S1 = 3'd2;
  localparam logic [2:0] FROM_SKEW = 3'd3;

  logic [THETA_BITS-1:0] theta [3];
  logic issue;
  logic [2:0] a_source;
  logic b_count;
  logic b_weight;
  logic [1:0] next_row;
  logic [3:0] next_col;
  tag_t next_tag;
  tag_t tag0;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  logic [7:0] weight;

  // Event steps
  // step[s] marks the cycle s after the event's start, with the event's lane,
  // whether it is a result (which makes a word), whether it is the first
  // rebuild event (which replaces theta), and whether it is the last.
  logic [LAST_STEP:1] step;
  logic [LAST_STEP:1] step_result;
  logic [LAST_STEP:1] step_first;
  logic [LAST_STEP:1] step_last;
  logic [2:0] step_lane [1:LAST_STEP];
  logic last_rebuild;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      step_result <= '0;
      step_first <= '0;
      step_last <= '0;
    end else begin
      step <= {step[LAST_STEP-1:1], start};
      step_result <= {step_result[LAST_STEP-1:1], start & ~own_valid};
      step_first <= {step_first[LAST_STEP-1:1], own_valid & own_first};
      step_last <= {step_last[LAST_STEP-1:1], own_valid & last_rebuild};
    end
  end

  always_ff @(posedge clk) begin
    step_lane[1] <= lane;
    for (int s = 2; s <= LAST_STEP; s++)
      step_lane[s] <= step_lane[s-1];
  end

  assign weight = weights[8*step_lane[LAST_STEP] +: 8];

  // Event slot table
  // Slot cycles: 0 m P, 3 X0 row 2, 4 X0 row 0, 5 Q row 2, 6 Q row 0,
  // 7 Q row 1, 9 X0 row 1, 10 w skew. The skew rows come first so that
  // theta[2] is final five cycles before the word product is loaded. The
  // coefficient address goes out two cycles ahead of its slot.
  always_comb begin
    a_source = FROM_PHASE;
    b_count = 1'b0;
    b_weight = 1'b0;
    next_tag = '0;
    issue = 1'b0;
    next_row = coef_row;
    next_col = coef_col;

    if (step[1]) begin
      next_row = 2'd2;
      next_col = {1'b0, step_lane[1]};
    end else if (step[2]) begin
      next_row = 2'd0;
      next_col = {1'b0, step_lane[2]};
    end else if (step[3]) begin
      next_row = 2'd2;
      next_col = {1'b1, step_lane[3]};
    end else if (step[4]) begin
      next_row = 2'd0;
      next_col = {1'b1, step_lane[4]};
    end else if (step[5]) begin
      next_row = 2'd1;
      next_col = {1'b1, step_lane[5]};
    end else if (step[7]) begin
      next_row = 2'd1;
      next_col = {1'b0, step_lane[7]};
    end

    next_tag.enable = fit_enable;
    if (start) begin
      issue = 1'b1;
      a_source = FROM_PHASE;
      b_count = 1'b1;
    end else if (step[3] | step[4] | step[9]) begin
      issue = 1'b1;
      a_source = FROM_CHANGE_S0;
      next_tag.accumulate = 1'b1;
      next_tag.row = step[3] ? 2'd2 : (step[4] ? 2'd0 : 2'd1);
      next_tag.replace = (step[3] & step_first[3]) | (step[4] & step_first[4]);
    end else if (step[5] | step[6] | step[7]) begin
      issue = 1'b1;
      a_source = FROM_CHANGE_S1;
      next_tag.accumulate = 1'b1;
      next_tag.row = step[5] ? 2'd2 : (step[6] ? 2'd0 : 2'd1);
      next_tag.replace = step[7] & step_first[7];
    end else if (step[LAST_STEP] & step_result[LAST_STEP]) begin
      issue = 1'b1;
      a_source = FROM_SKEW;
      b_weight = 1'b1;
      next_tag.word = 1'b1;
      next_tag.word_allowed = fit_enable & windows_ready;
      next_tag.lane = step_lane[LAST_STEP];
    end
  end

  // coefficient address
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_row <= '0;
      coef_col <= '0;
    end else begin
      coef_row <= next_row;
      coef_col <= next_col;
    end
  end

  // Own events
  // A lane clear asks for one clear event, which takes the lane's sums out of
  // theta and zeroes them. A recompute runs eight rebuild events, lanes 0 to 7,
  // of which the first replaces theta. An own event goes into a window slot
  // that no result takes. Clear events go first. lane_hold keeps a lane not
  // full and not granted from the start of its clear until its clear event
  // has zeroed its fill count and sums, so that event comes before the lane's
  // next result and no word is built while theta still holds the old sums.
  logic [LANES-1:0] clear_seen;
  logic [LANES-1:0] clear_wanted;
  logic [LANES-1:0] clear_flight;
  logic [LANES-1:0] clear_choice;
  logic [2:0] clear_lane;
  logic pending;
  logic running;
  logic rebuilding;
  logic [2:0] rebuild_lane;
  logic inject;
  logic inject_clear;
  logic start_run;
  logic run_end;
  logic commit_clean;
  logic run_clean;

  assign clear_choice = clear_wanted & (~clear_wanted + 1'b1);

  always_comb begin
    clear_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      if (clear_choice[k])
        clear_lane = clear_lane | 3'(k);
    end
  end

  assign inject_clear = clear_wanted != '0;
  assign inject = slot_next & ~result_next & (inject_clear | rebuilding);
  assign last_rebuild = ~own_clear & (own_lane == 3'(LANES - 1));
  assign lane_hold = clear_wanted | clear_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= '0;
      clear_wanted <= '0;
      clear_flight <= '0;
      own_valid <= 1'b0;
      own_select <= 1'b0;
      own_lane <= '0;
      own_clear <= 1'b0;
      own_first <= 1'b0;
    end else begin
      clear_seen <= lane_clear;
      clear_wanted <= (clear_wanted & ~((inject & inject_clear) ? clear_choice : '0)) | (lane_clear & ~clear_seen);
      clear_flight <= (clear_flight | ((inject & inject_clear) ? clear_choice : '0)) & ~clear_done;
      own_valid <= inject;
      if (inject) begin
        own_select <= 1'b1;
        own_lane <= inject_clear ? clear_lane : rebuild_lane;
        own_clear <= inject_clear;
        own_first <= ~inject_clear & (rebuild_lane == '0);
      end else if (result_next) begin
        own_select <= 1'b0;
      end
    end
  end

  // Recompute
  // A commit asks for one only with the matrix dirty, and not when the running
  // one already reads the committed matrix.
  assign start_run = pending & ~running;
  assign run_end = step[LAST_STEP] & step_last[LAST_STEP];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      running <= 1'b0;
      rebuilding <= 1'b0;
      rebuild_lane <= '0;
    end else begin
      if (commit && matrix_dirty && !(running && run_clean))
        pending <= 1'b1;
      else if (start_run)
        pending <= 1'b0;
      if (start_run) begin
        running <= 1'b1;
        rebuilding <= 1'b1;
        rebuild_lane <= '0;
      end else begin
        if (inject && !inject_clear) begin
          rebuild_lane <= rebuild_lane + 3'd1;
          if (rebuild_lane == 3'(LANES - 1))
            rebuilding <= 1'b0;
        end
        if (run_end)
          running <= 1'b0;
      end
    end
  end

  assign recompute_busy = pending | running;

  // Matrix state
  // A recompute clears the dirty flag only when a commit came before it and
  // no matrix write came after that commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_clean <= 1'b0;
      run_clean <= 1'b0;
      matrix_dirty <= 1'b0;
    end else if (matrix_write) begin
      commit_clean <= 1'b0;
      run_clean <= 1'b0;
      matrix_dirty <= 1'b1;
    end else begin
      if (commit)
        commit_clean <= 1'b1;
      if (start_run)
        run_clean <= commit_clean;
      if (run_end && run_clean)
        matrix_dirty <= 1'b0;
    end
  end

  // Operand registers
  // The 44-bit operand is held in four copies, one for each group of four
  // partial-product rows, to keep its fanout local. Each copy has a clock
  // gate of its own, so synthesis does not merge the copies. The coefficient
  // is stored as radix-4 Booth digits.
  logic operand_clk;
  logic [PHASE_BITS-1:0] next_a;
  logic [COEF_BITS-1:0] next_b;
  logic [COEF_BITS:0] b_extended;
  logic [PHASE_BITS-1:0] operand_a [COPIES];
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  tfe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic copy_clk;
    logic [PHASE_BITS-1:0] copy;

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue),
      .test_enable (scan_en),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= next_a;
    end

    assign operand_a[c] = copy;
  end

  always_comb begin
    case (a_source)
      FROM_PHASE: next_a = phase;
      FROM_CHANGE_S0: next_a = change_s0;
      FROM_CHANGE_S1: next_a = change_s1;
      default: next_a = theta[2];
    endcase
    if (b_count)
      next_b = COEF_BITS'(count);
    else if (b_weight)
      next_b = COEF_BITS'($signed(weight));
    else
      next_b = coef_value;
  end

  assign b_extended = {next_b, 1'b0};

  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [DIGITS-1:0] next_negative;

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0] bits;

    assign bits = b_extended[2*d +: 3];
    assign next_one[d] = bits[1] ^ bits[0];
    assign next_two[d] = (bits == 3'b100) | (bits == 3'b011);
    assign next_negative[d] = bits[2];
  end

  always_ff @(posedge operand_clk) begin
    digit_one <= next_one;
    digit_two <= next_two;
    digit_negative <= next_negative;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag0 <= issue ? next_tag : '0;
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Multiplier stage 1: Booth rows and three carry-save levels
  // Row d is the digit times the operand, shifted by 2d, as the operand bits
  // inverted for a negative digit; the missing +1 of each negative row sits
  // in a seventeenth row at bit 2d.
  logic [PHASE_BITS-1:0] booth [DIGITS];
  logic [PHASE_BITS-1:0] correction;

  for (genvar d = 0; d < DIGITS; d++) begin : g_booth
    logic [PHASE_BITS-1:0] source;
    logic [PHASE_BITS-1:0] source_shifted;
    logic [PHASE_BITS-1:0] selected;

    assign source = operand_a[d / COPIES] << (2 * d);
    assign source_shifted = operand_a[d / COPIES] << (2 * d + 1);
    assign selected = (source & {PHASE_BITS{digit_one[d]}}) | (source_shifted & {PHASE_BITS{digit_two[d]}});
    assign booth[d] = (selected ^ {PHASE_BITS{digit_negative[d]}}) & ({PHASE_BITS{1'b1}} << (2 * d));
  end

  always_comb begin
    correction = '0;
    for (int d = 0; d < DIGITS; d++)
      correction[2*d] = digit_negative[d];
  end

  // 17 rows to 12, 8 and 6
  logic [PHASE_BITS-1:0] level1 [12];
  logic [PHASE_BITS-1:0] level2 [8];
  logic [PHASE_BITS-1:0] level3 [6];

  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign level1[2*g] = booth[3*g] ^ booth[3*g+1] ^ booth[3*g+2];
    assign level1[2*g+1] = ((booth[3*g] & booth[3*g+1]) | (booth[3*g] & booth[3*g+2]) | (booth[3*g+1] & booth[3*g+2])) << 1;
  end
  assign level1[10] = booth[15];
  assign level1[11] = correction;

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
    assign level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  logic rows_clk;
  logic rows_valid;
  logic [PHASE_BITS-1:0] rows [6];

  always_ff @(posedge clk) begin
    if (rst)
      rows_valid <= 1'b0;
    else
      rows_valid <= issue;
  end

  tfe_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_valid),
    .test_enable (scan_en),
    .gclk        (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < 6; r++)
      rows[r] <= level3[r];
  end

  // Multiplier stage 2: 6 rows to 4, 3 and 2
  logic [PHASE_BITS-1:0] level4 [4];
  logic [PHASE_BITS-1:0] level5 [3];
  logic [PHASE_BITS-1:0] level6 [2];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level4[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
  end

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  assign level5[2] = level4[3];

  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

  logic pair_clk;
  logic pair_valid;
  logic [PHASE_BITS-1:0] pair_sum;
  logic [PHASE_BITS-1:0] pair_carry;

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= rows_valid;
  end

  tfe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum <= level6[0];
    pair_carry <= level6[1];
  end

  // Multiplier stage 3: carry-propagate add
  logic product_clk;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= pair_valid;
  end

  tfe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= pair_sum + pair_carry;
  end

  // Theta accumulation
  // An event's column products count only when its lane is full after it
  // and was not dropped, which the tag carries from the issue cycle. The
  // first rebuild event's first product in each row replaces the row.
  logic [THETA_BITS-1:0] theta_old;
  logic [THETA_BITS-1:0] theta_sum;

  always_comb begin
    case (tag3.row)
      2'd0: theta_old = theta[0];
      2'd1: theta_old = theta[1];
      default: theta_old = theta[2];
    endcase
  end

  assign theta_sum = theta_old + product;

  for (genvar r = 0; r < 3; r++) begin : g_theta
    logic [THETA_BITS-1:0] theta_row;

    always_ff @(posedge clk) begin
      if (rst)
        theta_row <= '0;
      else if (tag3.accumulate && tag3.row == 2'(r) && tag3.replace)
        theta_row <= tag3.enable ? product : '0;
      else if (tag3.accumulate && tag3.row == 2'(r) && tag3.enable)
        theta_row <= theta_sum;
    end

    assign theta[r] = theta_row;
  end

  assign delay = theta[0];
  assign drift = theta[1];
  assign word_prepare = tag2.word;
  assign word_request = tag3.word;
  assign word_allowed = tag3.word_allowed;
  assign word_lane = tag3.lane;

endmodule
