// Register file of the core
//
// Holds the software registers, the lane clock selects and the result and
// word counters, and answers the packet engine's reads and writes. Bit k of
// the applied clock select follows the request, at most once every 16 core
// cycles, and is reset only when the core and lane k are both in reset. The
// fit matrix, weights and offsets sit on gated clocks because software writes
// them rarely.
module tfe_regfile
  import tfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [LANES-1:0]              lane_rst,
  input  logic                          scan_en,

  // access from the packet engine
  input  logic [15:0]                   address,
  input  logic [31:0]                   write_data,
  input  logic                          write_request,
  output logic [31:0]                   read_data,
  output logic [3:0]                    read_status,
  output logic [3:0]                    write_status,

  // counted events
  input  logic [LANES-1:0]              received,
  input  logic [LANES-1:0]              sent,

  // estimator status
  input  logic [LANES-1:0]              window_full,
  input  logic [LANES-1:0]              started,
  input  logic                          matrix_dirty,
  input  logic                          recompute_busy,
  input  logic                          words_enabled,
  input  logic [LANES*8-1:0]            hist_rows,
  input  logic [LANES*9-1:0]            fill_counts,
  input  logic [LANES*32-1:0]           phases_low,

  // configuration
  output logic [LANES-1:0]              lane_enable,
  output logic [8:0]                    window_len,
  output logic                          window_write,
  output logic                          commit,
  output logic                          matrix_write,
  output logic [LANES*WEIGHT_BITS-1:0]  weights,
  output logic [LANES*32-1:0]           offsets,
  output logic [PHASE_BITS-1:0]         start_phase,
  output logic [LANES-1:0]              select_applied,
  output logic [LANES-1:0]              select_change,

  // fit matrix read port
  input  logic [1:0]                    coef_row,
  input  logic [3:0]                    coef_col,
  output logic [COEF_BITS-1:0]          coef_value
);

  localparam logic [31:0] BLOCK_ID = 32'h5446_4531;
  localparam int MATRIX_ENTRIES = 48;
  localparam int HOLD_CYCLES = 16;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_RANGE = 4'd3;

  // address decode
  // The decode is registered, so it is valid from the second cycle after the
  // address. The packet engine executes no request earlier than that.
  logic       mapped;
  logic [3:0] group;
  logic [2:0] member;
  logic [5:0] matrix_index;
  logic       is_control;
  logic       is_results;
  logic       is_words;
  logic       is_hist;
  logic       is_matrix;
  logic       is_weight;
  logic       is_offset;
  logic       is_phase;

  assign group = address[6:3];

  always_ff @(posedge clk) begin
    member <= address[2:0];
    matrix_index <= address[5:0] - 6'd32;
    mapped <= (address[15:7] == '0) & (group <= 4'hC);
    is_control <= (address[15:7] == '0) & (group == 4'h0);
    is_results <= (address[15:7] == '0) & (group == 4'h1);
    is_words <= (address[15:7] == '0) & (group == 4'h2);
    is_hist <= (address[15:7] == '0) & (group == 4'h3);
    is_matrix <= (address[15:7] == '0) & (group >= 4'h4) & (group <= 4'h9);
    is_weight <= (address[15:7] == '0) & (group == 4'hA);
    is_offset <= (address[15:7] == '0) & (group == 4'hB);
    is_phase <= (address[15:7] == '0) & (group == 4'hC);
  end

  // write checks
  logic writable;
  logic window_valid;
  logic write_accepted;

  assign writable = is_matrix
                  | is_weight
                  | is_offset
                  | (is_control & (member != 3'd0) & (member != 3'd5));
  // The fit is exact for a phase common to every lane only at a power-of-two
  // window length, so no other length is accepted.
  assign window_valid = (write_data[8:0] != '0) & ((write_data[8:0] & (write_data[8:0] - 9'd1)) == '0);

  always_comb begin
    if (!writable) begin
      write_status = STATUS_ADDRESS;
    end else if (is_control & (member == 3'd3) & !window_valid) begin
      write_status = STATUS_RANGE;
    end else begin
      write_status = STATUS_DONE;
    end
  end

  assign read_status = mapped ? STATUS_DONE : STATUS_ADDRESS;
  assign write_accepted = write_request & (write_status == STATUS_DONE);

  logic write_control;
  assign write_control = write_accepted & is_control;

  // The gated banks share one reset-qualified data bus, so a bank entry is a
  // plain flop and the reset costs no gate per bit. The banks take the reset
  // from a local register one cycle late, which keeps the core's reset tree
  // off the bus; no write can come that early after a reset.
  logic        bank_rst;
  logic [31:0] bank_data;

  always_ff @(posedge clk) begin
    bank_rst <= rst;
  end

  assign bank_data = bank_rst ? '0 : write_data;

  // lane enable and window
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      window_len <= 9'd256;
    end else begin
      if (write_control & (member == 3'd1)) begin
        lane_enable <= write_data[LANES-1:0];
      end
      if (write_control & (member == 3'd3)) begin
        window_len <= write_data[8:0];
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      window_write <= 1'b0;
      commit <= 1'b0;
      matrix_write <= 1'b0;
    end else begin
      window_write <= write_control & (member == 3'd3);
      commit <= write_control & (member == 3'd4);
      matrix_write <= write_accepted & (is_matrix | is_weight);
    end
  end

  // start phase
  logic start_clk;

  tfe_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (bank_rst | (write_control & (member[2:1] == 2'b11))),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (bank_rst | member[0]) begin
      start_phase[PHASE_BITS-1:32] <= bank_data[PHASE_BITS-33:0];
    end
    if (bank_rst | ~member[0]) begin
      start_phase[31:0] <= bank_data;
    end
  end

  // clock selects
  logic [LANES-1:0] select_requested;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic       both_rst;
    logic [3:0] hold;

    assign both_rst = rst & lane_rst[lane];
    assign select_change[lane] = (select_applied[lane] != select_requested[lane])
                               & (hold == '0)
                               & ~rst
                               & ~lane_rst[lane];

    // A change must hold for 16 cycles, because the lane's mux can enable
    // both sides if its select moves again sooner.
    always_ff @(posedge clk) begin
      if (both_rst) begin
        select_requested[lane] <= 1'b0;
        select_applied[lane] <= 1'b0;
        hold <= '0;
      end else begin
        if (write_control & (member == 3'd2)) begin
          select_requested[lane] <= write_data[lane];
        end
        if (select_change[lane]) begin
          select_applied[lane] <= select_requested[lane];
          hold <= 4'(HOLD_CYCLES - 1);
        end else if (hold != '0) begin
          hold <= hold - 1'b1;
        end
      end
    end
  end

  // result and word counters
  logic [LANES-1:0][31:0] results_count;
  logic [LANES-1:0][31:0] words_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    logic        results_clk;
    logic        words_clk;
    logic [31:0] results_value;
    logic [31:0] words_value;

    tfe_clock_gate u_results_gate (
      .clk         (clk),
      .enable      (rst | received[lane]),
      .test_enable (scan_en),
      .gclk        (results_clk)
    );

    always_ff @(posedge results_clk) begin
      results_value <= rst ? '0 : results_value + 1'b1;
    end

    tfe_clock_gate u_words_gate (
      .clk         (clk),
      .enable      (rst | sent[lane]),
      .test_enable (scan_en),
      .gclk        (words_clk)
    );

    always_ff @(posedge words_clk) begin
      words_value <= rst ? '0 : words_value + 1'b1;
    end

    assign results_count[lane] = results_value;
    assign words_count[lane] = words_value;
  end

  // fit matrix
  logic [MATRIX_ENTRIES-1:0][COEF_BITS-1:0] matrix;

  for (genvar index = 0; index < MATRIX_ENTRIES; index++) begin : g_matrix
    logic                 entry_clk;
    logic [COEF_BITS-1:0] entry;

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_rst | (write_accepted & is_matrix & (matrix_index == 6'(index)))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bank_data;
    end

    assign matrix[index] = entry;
  end

  // matrix read ports, one for the estimator and one for packets
  // The estimator's port is registered, so its data follow the address by
  // one cycle.
  logic [COEF_BITS-1:0] coef_read;
  logic [COEF_BITS-1:0] matrix_read;

  always_comb begin
    coef_read = '0;
    matrix_read = '0;
    for (int index = 0; index < MATRIX_ENTRIES; index++) begin
      coef_read = coef_read | (matrix[index] & {COEF_BITS{{coef_row, coef_col} == 6'(index)}});
      matrix_read = matrix_read | (matrix[index] & {COEF_BITS{matrix_index == 6'(index)}});
    end
  end

  always_ff @(posedge clk) begin
    coef_value <= coef_read;
  end

  // weights and offsets
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bank
    logic                   weight_clk;
    logic                   offset_clk;
    logic [WEIGHT_BITS-1:0] weight;
    logic [31:0]            offset;

    tfe_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (bank_rst | (write_accepted & is_weight & (member == 3'(lane)))),
      .test_enable (scan_en),
      .gclk        (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight <= bank_data[WEIGHT_BITS-1:0];
    end

    assign weights[lane*WEIGHT_BITS +: WEIGHT_BITS] = weight;

    tfe_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (bank_rst | (write_accepted & is_offset & (member == 3'(lane)))),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset <= bank_data;
    end

    assign offsets[lane*32 +: 32] = offset;
  end

  // read mux
  logic [31:0] control_data;
  logic [31:0] status_word;

  assign status_word = {5'd0,
                        words_enabled,
                        recompute_busy,
                        matrix_dirty,
                        started,
                        select_applied,
                        window_full};

  always_comb begin
    case (member)
      3'd0: control_data = BLOCK_ID;
      3'd1: control_data = 32'(lane_enable);
      3'd2: control_data = 32'(select_requested);
      3'd3: control_data = 32'(window_len);
      3'd5: control_data = status_word;
      3'd6: control_data = start_phase[31:0];
      3'd7: control_data = 32'(start_phase[PHASE_BITS-1:32]);
      default: control_data = '0;
    endcase
  end

  // The read data are registered from the registered decode, so a read
  // returns the registers as they stood two cycles after its address.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value = control_data;
    end else if (is_results) begin
      read_value = results_count[member];
    end else if (is_words) begin
      read_value = words_count[member];
    end else if (is_hist) begin
      read_value = {15'd0, fill_counts[member*9 +: 9], hist_rows[member*8 +: 8]};
    end else if (is_matrix) begin
      read_value = matrix_read;
    end else if (is_weight) begin
      read_value = 32'(weights[member*WEIGHT_BITS +: WEIGHT_BITS]);
    end else if (is_offset) begin
      read_value = offsets[member*32 +: 32];
    end else if (is_phase) begin
      read_value = phases_low[member*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_value;
  end

endmodule
