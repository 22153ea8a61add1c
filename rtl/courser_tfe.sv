// Top level: eight lane partitions and the shared core
//
// Each lane turns its sample beats into block results on its own sample
// clock. The core takes the results through the receivers and the arbiter
// into the estimator, and returns each lane's Farrow word through its
// mailbox. Software reaches the registers and the history through the
// packet streams.
module courser_tfe
  import tfe_pkg::*;
(
  input  logic [255:0] lane0_smp_data,
  input  logic         lane0_smp_valid,
  output logic [31:0]  lane0_frw_word,
  output logic         lane0_frw_strobe,
  input  logic [255:0] lane1_smp_data,
  input  logic         lane1_smp_valid,
  output logic [31:0]  lane1_frw_word,
  output logic         lane1_frw_strobe,
  input  logic [255:0] lane2_smp_data,
  input  logic         lane2_smp_valid,
  output logic [31:0]  lane2_frw_word,
  output logic         lane2_frw_strobe,
  input  logic [255:0] lane3_smp_data,
  input  logic         lane3_smp_valid,
  output logic [31:0]  lane3_frw_word,
  output logic         lane3_frw_strobe,
  input  logic [255:0] lane4_smp_data,
  input  logic         lane4_smp_valid,
  output logic [31:0]  lane4_frw_word,
  output logic         lane4_frw_strobe,
  input  logic [255:0] lane5_smp_data,
  input  logic         lane5_smp_valid,
  output logic [31:0]  lane5_frw_word,
  output logic         lane5_frw_strobe,
  input  logic [255:0] lane6_smp_data,
  input  logic         lane6_smp_valid,
  output logic [31:0]  lane6_frw_word,
  output logic         lane6_frw_strobe,
  input  logic [255:0] lane7_smp_data,
  input  logic         lane7_smp_valid,
  output logic [31:0]  lane7_frw_word,
  output logic         lane7_frw_strobe,
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         scan_clk,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [7:0]   rst_lane_n,
  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // lane partitions
  logic [LANES-1:0][RESULT_BITS-1:0] res_tone_re;
  logic [LANES-1:0][RESULT_BITS-1:0] res_tone_im;
  logic [LANES-1:0][RESULT_BITS-1:0] res_power;
  logic [LANES-1:0]                  res_toggle;
  logic [LANES-1:0][WORD_BITS-1:0]   upd_word;
  logic [LANES-1:0]                  upd_req;
  logic [LANES-1:0]                  upd_ack;
  logic [LANES-1:0]                  select_applied;

  tfe_lane u_lane0 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .rst_n       (rst_lane_n[0]),
    .clk_sel     (select_applied[0]),
    .smp_data    (lane0_smp_data),
    .smp_valid   (lane0_smp_valid),
    .res_tone_re (res_tone_re[0]),
    .res_tone_im (res_tone_im[0]),
    .res_power   (res_power[0]),
    .res_toggle  (res_toggle[0]),
    .upd_word    (upd_word[0]),
    .upd_req     (upd_req[0]),
    .upd_ack     (upd_ack[0]),
    .frw_word    (lane0_frw_word),
    .frw_strobe  (lane0_frw_strobe)
  );

  tfe_lane u_lane1 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .rst_n       (rst_lane_n[1]),
    .clk_sel     (select_applied[1]),
    .smp_data    (lane1_smp_data),
    .smp_valid   (lane1_smp_valid),
    .res_tone_re (res_tone_re[1]),
    .res_tone_im (res_tone_im[1]),
    .res_power   (res_power[1]),
    .res_toggle  (res_toggle[1]),
    .upd_word    (upd_word[1]),
    .upd_req     (upd_req[1]),
    .upd_ack     (upd_ack[1]),
    .frw_word    (lane1_frw_word),
    .frw_strobe  (lane1_frw_strobe)
  );

  tfe_lane u_lane2 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .rst_n       (rst_lane_n[2]),
    .clk_sel     (select_applied[2]),
    .smp_data    (lane2_smp_data),
    .smp_valid   (lane2_smp_valid),
    .res_tone_re (res_tone_re[2]),
    .res_tone_im (res_tone_im[2]),
    .res_power   (res_power[2]),
    .res_toggle  (res_toggle[2]),
    .upd_word    (upd_word[2]),
    .upd_req     (upd_req[2]),
    .upd_ack     (upd_ack[2]),
    .frw_word    (lane2_frw_word),
    .frw_strobe  (lane2_frw_strobe)
  );

  tfe_lane u_lane3 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .rst_n       (rst_lane_n[3]),
    .clk_sel     (select_applied[3]),
    .smp_data    (lane3_smp_data),
    .smp_valid   (lane3_smp_valid),
    .res_tone_re (res_tone_re[3]),
    .res_tone_im (res_tone_im[3]),
    .res_power   (res_power[3]),
    .res_toggle  (res_toggle[3]),
    .upd_word    (upd_word[3]),
    .upd_req     (upd_req[3]),
    .upd_ack     (upd_ack[3]),
    .frw_word    (lane3_frw_word),
    .frw_strobe  (lane3_frw_strobe)
  );

  tfe_lane u_lane4 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .rst_n       (rst_lane_n[4]),
    .clk_sel     (select_applied[4]),
    .smp_data    (lane4_smp_data),
    .smp_valid   (lane4_smp_valid),
    .res_tone_re (res_tone_re[4]),
    .res_tone_im (res_tone_im[4]),
    .res_power   (res_power[4]),
    .res_toggle  (res_toggle[4]),
    .upd_word    (upd_word[4]),
    .upd_req     (upd_req[4]),
    .upd_ack     (upd_ack[4]),
    .frw_word    (lane4_frw_word),
    .frw_strobe  (lane4_frw_strobe)
  );

  tfe_lane u_lane5 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .rst_n       (rst_lane_n[5]),
    .clk_sel     (select_applied[5]),
    .smp_data    (lane5_smp_data),
    .smp_valid   (lane5_smp_valid),
    .res_tone_re (res_tone_re[5]),
    .res_tone_im (res_tone_im[5]),
    .res_power   (res_power[5]),
    .res_toggle  (res_toggle[5]),
    .upd_word    (upd_word[5]),
    .upd_req     (upd_req[5]),
    .upd_ack     (upd_ack[5]),
    .frw_word    (lane5_frw_word),
    .frw_strobe  (lane5_frw_strobe)
  );

  tfe_lane u_lane6 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .rst_n       (rst_lane_n[6]),
    .clk_sel     (select_applied[6]),
    .smp_data    (lane6_smp_data),
    .smp_valid   (lane6_smp_valid),
    .res_tone_re (res_tone_re[6]),
    .res_tone_im (res_tone_im[6]),
    .res_power   (res_power[6]),
    .res_toggle  (res_toggle[6]),
    .upd_word    (upd_word[6]),
    .upd_req     (upd_req[6]),
    .upd_ack     (upd_ack[6]),
    .frw_word    (lane6_frw_word),
    .frw_strobe  (lane6_frw_strobe)
  );

  tfe_lane u_lane7 (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .rst_n       (rst_lane_n[7]),
    .clk_sel     (select_applied[7]),
    .smp_data    (lane7_smp_data),
    .smp_valid   (lane7_smp_valid),
    .res_tone_re (res_tone_re[7]),
    .res_tone_im (res_tone_im[7]),
    .res_power   (res_power[7]),
    .res_toggle  (res_toggle[7]),
    .upd_word    (upd_word[7]),
    .upd_req     (upd_req[7]),
    .upd_ack     (upd_ack[7]),
    .frw_word    (lane7_frw_word),
    .frw_strobe  (lane7_frw_strobe)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_PORTS-1:LANES*LANE_CHAINS] = '0;

  // core clock and resets
  logic             core_clk;
  logic             core_rst;
  logic [LANES-1:0] lane_rst;

  tfe_test_clock_mux u_core_clock_mux (
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clk)
  );

  tfe_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  // result receivers and update mailboxes
  logic [LANES-1:0]                  lane_clear;
  logic [LANES-1:0]                  lane_hold;
  logic [LANES-1:0]                  lane_blocked;
  logic [LANES-1:0]                  select_change;
  logic [LANES-1:0]                  grant;
  logic [LANES-1:0]                  pending;
  logic [LANES-1:0]                  received;
  logic [LANES-1:0]                  overrun;
  logic [LANES-1:0]                  sent;
  logic [LANES-1:0][RESULT_BITS-1:0] captured_tone_re;
  logic [LANES-1:0][RESULT_BITS-1:0] captured_tone_im;
  logic [LANES-1:0][RESULT_BITS-1:0] captured_power;
  logic                              word_valid;
  logic [2:0]                        word_lane;
  logic [WORD_BITS-1:0]              word_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfe_reset_sync u_lane_reset_sync (
      .clk   (core_clk),
      .rst_n (rst_lane_n[lane]),
      .rst   (lane_rst[lane])
    );

    tfe_receiver u_receiver (
      .clk           (core_clk),
      .rst           (core_rst),
      .lane_rst      (lane_rst[lane]),
      .scan_en       (scan_en),
      .lane_clear    (lane_clear[lane]),
      .select_change (select_change[lane]),
      .res_toggle    (res_toggle[lane]),
      .res_tone_re   (res_tone_re[lane]),
      .res_tone_im   (res_tone_im[lane]),
      .res_power     (res_power[lane]),
      .grant         (grant[lane]),
      .pending       (pending[lane]),
      .tone_re       (captured_tone_re[lane]),
      .tone_im       (captured_tone_im[lane]),
      .power         (captured_power[lane]),
      .received      (received[lane]),
      .overrun       (overrun[lane])
    );

    tfe_mailbox u_mailbox (
      .clk        (core_clk),
      .rst        (core_rst),
      .lane_rst   (lane_rst[lane]),
      .scan_en    (scan_en),
      .word_valid (word_valid & (word_lane == 3'(lane))),
      .word_data  (word_data),
      .upd_ack    (upd_ack[lane]),
      .upd_req    (upd_req[lane]),
      .upd_word   (upd_word[lane]),
      .sent       (sent[lane])
    );
  end

  // lane clears
  logic window_write;

  tfe_clear_timer u_clear_timer (
    .clk           (core_clk),
    .rst           (core_rst),
    .lane_rst      (lane_rst),
    .select_change (select_change),
    .window_write  (window_write),
    .overrun       (overrun),
    .lane_clear    (lane_clear)
  );

  // events to the estimator
  logic                   evt_valid;
  logic                   evt_ready;
  logic [2:0]             evt_lane;
  logic [RESULT_BITS-1:0] evt_tone_re;
  logic [RESULT_BITS-1:0] evt_tone_im;
  logic [RESULT_BITS-1:0] evt_power;

  assign lane_blocked = lane_clear | lane_hold;

  tfe_arbiter u_arbiter (
    .clk          (core_clk),
    .rst          (core_rst),
    .pending      (pending),
    .lane_blocked (lane_blocked),
    .tone_re      (captured_tone_re),
    .tone_im      (captured_tone_im),
    .power        (captured_power),
    .evt_ready    (evt_ready),
    .grant        (grant),
    .evt_valid    (evt_valid),
    .evt_lane     (evt_lane),
    .evt_tone_re  (evt_tone_re),
    .evt_tone_im  (evt_tone_im),
    .evt_power    (evt_power)
  );

  // registers and packets
  logic [15:0]                  reg_address;
  logic [31:0]                  reg_write_data;
  logic                         reg_write_request;
  logic [31:0]                  reg_read_data;
  logic [3:0]                   reg_read_status;
  logic [3:0]                   reg_write_status;
  logic [LANES-1:0]             lane_enable;
  logic [8:0]                   window_len;
  logic                         commit;
  logic                         matrix_write;
  logic [LANES*WEIGHT_BITS-1:0] weights;
  logic [LANES*32-1:0]          offsets;
  logic [PHASE_BITS-1:0]        start_phase;
  logic [1:0]                   coef_row;
  logic [3:0]                   coef_col;
  logic [COEF_BITS-1:0]         coef_value;
  logic [LANES-1:0]             window_full;
  logic [LANES-1:0]             started;
  logic                         matrix_dirty;
  logic                         recompute_busy;
  logic                         words_enabled;
  logic [LANES*8-1:0]           hist_rows;
  logic [LANES*9-1:0]           fill_counts;
  logic [LANES*32-1:0]          phases_low;
  logic                         hist_req;
  logic [2:0]                   hist_lane;
  logic [7:0]                   hist_row;
  logic                         hist_done;
  logic [63:0]                  hist_data;

  tfe_regfile u_regfile (
    .clk            (core_clk),
    .rst            (core_rst),
    .lane_rst       (lane_rst),
    .scan_en        (scan_en),
    .address        (reg_address),
    .write_data     (reg_write_data),
    .write_request  (reg_write_request),
    .read_data      (reg_read_data),
    .read_status    (reg_read_status),
    .write_status   (reg_write_status),
    .received       (received),
    .sent           (sent),
    .window_full    (window_full),
    .started        (started),
    .matrix_dirty   (matrix_dirty),
    .recompute_busy (recompute_busy),
    .words_enabled  (words_enabled),
    .hist_rows      (hist_rows),
    .fill_counts    (fill_counts),
    .phases_low     (phases_low),
    .lane_enable    (lane_enable),
    .window_len     (window_len),
    .window_write   (window_write),
    .commit         (commit),
    .matrix_write   (matrix_write),
    .weights        (weights),
    .offsets        (offsets),
    .start_phase    (start_phase),
    .select_applied (select_applied),
    .select_change  (select_change),
    .coef_row       (coef_row),
    .coef_col       (coef_col),
    .coef_value     (coef_value)
  );

  tfe_packet u_packet (
    .clk           (core_clk),
    .rst           (core_rst),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .address       (reg_address),
    .write_data    (reg_write_data),
    .write_request (reg_write_request),
    .read_data     (reg_read_data),
    .read_status   (reg_read_status),
    .write_status  (reg_write_status),
    .hist_req      (hist_req),
    .hist_lane     (hist_lane),
    .hist_row      (hist_row),
    .hist_done     (hist_done),
    .hist_data     (hist_data)
  );

  // estimator
  tfe_estimator u_estimator (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_lane       (evt_lane),
    .evt_tone_re    (evt_tone_re),
    .evt_tone_im    (evt_tone_im),
    .evt_power      (evt_power),
    .window_len     (window_len),
    .lane_enable    (lane_enable),
    .lane_clear     (lane_clear),
    .matrix_write   (matrix_write),
    .commit         (commit),
    .coef_row       (coef_row),
    .coef_col       (coef_col),
    .coef_value     (coef_value),
    .weights        (weights),
    .offsets        (offsets),
    .start_phase    (start_phase),
    .hist_req       (hist_req),
    .hist_lane      (hist_lane),
    .hist_row       (hist_row),
    .hist_done      (hist_done),
    .hist_data      (hist_data),
    .word_valid     (word_valid),
    .word_lane      (word_lane),
    .word_data      (word_data),
    .window_full    (window_full),
    .started        (started),
    .matrix_dirty   (matrix_dirty),
    .recompute_busy (recompute_busy),
    .lane_hold      (lane_hold),
    .words_enabled  (words_enabled),
    .hist_rows      (hist_rows),
    .fill_counts    (fill_counts),
    .phases_low     (phases_low)
  );

endmodule
