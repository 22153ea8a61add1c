// Core datapath: angle, unwrap, history, window sums, fit and words
//
// Events enter only in every eighth cycle and pass a fixed pipeline of 38
// cycles to the word, so each unit can own its registers for the length of
// an event and the fit can share one multiplier. The fit's own events for a
// lane clear or a recompute take the window slots that no result uses.
module tfe_estimator
  import tfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   evt_valid,
  output logic                   evt_ready,
  input  logic [2:0]             evt_lane,
  input  logic [RESULT_BITS-1:0] evt_tone_re,
  input  logic [RESULT_BITS-1:0] evt_tone_im,
  input  logic [RESULT_BITS-1:0] evt_power,
  input  logic [8:0]             window_len,
  input  logic [7:0]             lane_enable,
  input  logic [7:0]             lane_clear,
  input  logic                   matrix_write,
  input  logic                   commit,
  output logic [1:0]             coef_row,
  output logic [3:0]             coef_col,
  input  logic [31:0]            coef_value,
  input  logic [63:0]            weights,
  input  logic [255:0]           offsets,
  input  logic [43:0]            start_phase,
  input  logic                   hist_req,
  input  logic [2:0]             hist_lane,
  input  logic [7:0]             hist_row,
  output logic                   hist_done,
  output logic [63:0]            hist_data,
  output logic                   word_valid,
  output logic [2:0]             word_lane,
  output logic [31:0]            word_data,
  output logic [7:0]             window_full,
  output logic [7:0]             started,
  output logic                   matrix_dirty,
  output logic                   recompute_busy,
  output logic [7:0]             lane_hold,
  output logic                   words_enabled,
  output logic [63:0]            hist_rows,
  output logic [71:0]            fill_counts,
  output logic [255:0]           phases_low
);

  // A result accepted with the slot counter at zero reaches the window with
  // the counter at WINDOW_SLOT.
  localparam logic [2:0] WINDOW_SLOT = 3'd7;

  // Event acceptance
  // The fit's slot table repeats every eight cycles, so events are taken
  // only when the free-running slot counter is zero.
  logic accept;
  logic [2:0] slot;
  logic event_valid;
  logic event_clk;
  logic [2:0] event_lane;
  logic [RESULT_BITS-1:0] event_tone_re;
  logic [RESULT_BITS-1:0] event_tone_im;
  logic [RESULT_BITS-1:0] event_power;

  assign evt_ready = ~rst & (slot == '0);
  assign accept = evt_valid & evt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= accept;
      slot <= slot + 3'd1;
    end
  end

  tfe_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_lane <= evt_lane;
    event_tone_re <= evt_tone_re;
    event_tone_im <= evt_tone_im;
    event_power <= evt_power;
  end

  // Angle
  logic angle_valid;
  logic [2:0] angle_lane;
  logic [ANGLE_BITS-1:0] angle;

  tfe_cordic #(
    .TAG_BITS (3)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (event_valid),
    .in_tag    (event_lane),
    .in_x      (event_tone_re),
    .in_y      (event_tone_im),
    .out_valid (angle_valid),
    .out_tag   (angle_lane),
    .out_angle (angle)
  );

  // Unwrap
  logic commit_valid;
  logic commit_keep;
  logic [2:0] commit_lane;
  logic [PHASE_BITS-1:0] commit_phase;
  logic phase_valid;
  logic [2:0] phase_lane;
  logic [PHASE_BITS-1:0] phase;

  tfe_unwrap u_unwrap (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (angle_valid),
    .in_lane      (angle_lane),
    .in_angle     (angle),
    .lane_clear   (lane_clear),
    .offsets      (offsets),
    .start_phase  (start_phase),
    .commit_valid (commit_valid),
    .commit_keep  (commit_keep),
    .commit_lane  (commit_lane),
    .commit_phase (commit_phase),
    .out_valid    (phase_valid),
    .out_lane     (phase_lane),
    .out_phase    (phase),
    .started      (started),
    .phases_low   (phases_low)
  );

  // History
  logic [LANES-1:0] sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [63:0] sram_write_data;
  logic [64*LANES-1:0] sram_read_data;
  logic [23:0] leaving_phase;

  tfe_history u_history (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .capture_valid   (event_valid),
    .capture_tone_re (event_tone_re),
    .capture_tone_im (event_tone_im),
    .capture_power   (event_power),
    .read_valid      (angle_valid),
    .read_lane       (angle_lane),
    .window_len      (window_len),
    .commit_valid    (commit_valid),
    .commit_keep     (commit_keep),
    .commit_lane     (commit_lane),
    .commit_phase    (commit_phase[23:0]),
    .leaving_phase   (leaving_phase),
    .hist_req        (hist_req),
    .hist_lane       (hist_lane),
    .hist_row        (hist_row),
    .hist_done       (hist_done),
    .hist_data       (hist_data),
    .hist_rows       (hist_rows),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  tfe_sram_256x64 u_hist0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[0]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[0 +: 64])
  );

  tfe_sram_256x64 u_hist1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[1]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[64 +: 64])
  );

  tfe_sram_256x64 u_hist2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[2]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[128 +: 64])
  );

  tfe_sram_256x64 u_hist3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[3]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[192 +: 64])
  );

  tfe_sram_256x64 u_hist4 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[4]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[256 +: 64])
  );

  tfe_sram_256x64 u_hist5 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[5]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[320 +: 64])
  );

  tfe_sram_256x64 u_hist6 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[6]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[384 +: 64])
  );

  tfe_sram_256x64 u_hist7 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_ce[7]),
    .we          (sram_we),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[448 +: 64])
  );

  // Window sums
  logic [PHASE_BITS-1:0] product;
  logic own_valid;
  logic own_select;
  logic [2:0] own_lane;
  logic own_clear;
  logic own_first;
  logic [7:0] clear_done;
  logic fit_start;
  logic [2:0] fit_lane;
  logic [8:0] fit_count;
  logic [PHASE_BITS-1:0] fit_change_s0;
  logic [PHASE_BITS-1:0] fit_change_s1;
  logic fit_enable;

  tfe_window u_window (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_valid           (phase_valid),
    .in_lane            (phase_lane),
    .in_phase           (phase),
    .leaving_phase      (leaving_phase),
    .window_len         (window_len),
    .lane_clear         (lane_clear),
    .lane_hold          (lane_hold),
    .product            (product),
    .own_valid          (own_valid),
    .own_select         (own_select),
    .own_lane           (own_lane),
    .own_clear          (own_clear),
    .own_first          (own_first),
    .fit_start          (fit_start),
    .fit_lane           (fit_lane),
    .fit_count          (fit_count),
    .fit_change_s0      (fit_change_s0),
    .fit_change_s1      (fit_change_s1),
    .fit_enable         (fit_enable),
    .window_full        (window_full),
    .clear_done         (clear_done),
    .fill_counts        (fill_counts)
  );

  // Fit
  logic [THETA_BITS-1:0] delay;
  logic [THETA_BITS-1:0] drift;
  logic word_prepare;
  logic windows_ready;
  logic word_request;
  logic word_allowed;
  logic [2:0] word_request_lane;

  tfe_fit u_fit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lane_clear       (lane_clear),
    .matrix_write     (matrix_write),
    .commit           (commit),
    .slot_next        (slot == WINDOW_SLOT - 3'd1),
    .result_next      (commit_valid & commit_keep),
    .own_valid        (own_valid),
    .own_select       (own_select),
    .own_lane         (own_lane),
    .own_clear        (own_clear),
    .own_first        (own_first),
    .lane_hold        (lane_hold),
    .clear_done       (clear_done),
    .start            (fit_start),
    .lane             (fit_lane),
    .phase            (phase),
    .count            (fit_count),
    .change_s0        (fit_change_s0),
    .change_s1        (fit_change_s1),
    .fit_enable       (fit_enable),
    .windows_ready    (windows_ready),
    .weights          (weights),
    .coef_row         (coef_row),
    .coef_col         (coef_col),
    .coef_value       (coef_value),
    .product          (product),
    .delay            (delay),
    .drift            (drift),
    .word_prepare     (word_prepare),
    .word_request     (word_request),
    .word_allowed     (word_allowed),
    .word_lane        (word_request_lane),
    .matrix_dirty     (matrix_dirty),
    .recompute_busy   (recompute_busy)
  );

  // Words
  // The window condition is taken with the word's last slot, before the
  // next event's sums land; the matrix condition when the word is built.
  assign windows_ready = (lane_enable != '0) && ((window_full & lane_enable) == lane_enable);
  assign words_enabled = windows_ready && !matrix_dirty && !recompute_busy;

  tfe_word u_word (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .prepare       (word_prepare),
    .request       (word_request),
    .allowed       (word_allowed),
    .lane          (word_request_lane),
    .weighted_skew (product),
    .delay         (delay),
    .drift         (drift),
    .lane_enable   (lane_enable),
    .matrix_ready  (!matrix_dirty && !recompute_busy),
    .word_valid    (word_valid),
    .word_lane     (word_lane),
    .word_data     (word_data)
  );

endmodule
