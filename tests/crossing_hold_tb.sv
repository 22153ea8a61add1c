// Crossing stability harness of courser_tfe for scripts/crossing_hold.py
`timescale 1ps / 1fs

module crossing_hold_tb;

  import tfe_pkg::*;

  // Half periods in ps. The offsets keep the edges of the three unrelated clocks from ever meeting.
  localparam real HALF_A = 444.5;
  localparam real HALF_B = 666.5;
  localparam real HALF_CORE = 500.0;
  localparam real HALF_SCAN = 2500.0;
  localparam real CORE_PERIOD = 2.0 * HALF_CORE;
  localparam real B_PERIOD = 2.0 * HALF_B;

  // lanes whose buses the self-test disturbs
  localparam int RESULT_LANE = 2;
  localparam int WORD_LANE = 5;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic [LANES-1:0] rst_lane_n = '1;
  logic [255:0] smp_data [LANES];
  logic [LANES-1:0] smp_valid = '0;
  logic [LANES-1:0][31:0] frw_word;
  logic [LANES-1:0] frw_strobe;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_valid;
  logic pkt_out_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  initial #(123.457) forever #(HALF_B) clk_b = ~clk_b;
  initial #(71.3) forever #(HALF_CORE) clk_core = ~clk_core;
  initial #(11.1) forever #(HALF_SCAN) scan_clk = ~scan_clk;
  always #(HALF_A) clk_a = ~clk_a;

  courser_tfe dut (
    .lane0_smp_data(smp_data[0]), .lane0_smp_valid(smp_valid[0]), .lane0_frw_word(frw_word[0]), .lane0_frw_strobe(frw_strobe[0]),
    .lane1_smp_data(smp_data[1]), .lane1_smp_valid(smp_valid[1]), .lane1_frw_word(frw_word[1]), .lane1_frw_strobe(frw_strobe[1]),
    .lane2_smp_data(smp_data[2]), .lane2_smp_valid(smp_valid[2]), .lane2_frw_word(frw_word[2]), .lane2_frw_strobe(frw_strobe[2]),
    .lane3_smp_data(smp_data[3]), .lane3_smp_valid(smp_valid[3]), .lane3_frw_word(frw_word[3]), .lane3_frw_strobe(frw_strobe[3]),
    .lane4_smp_data(smp_data[4]), .lane4_smp_valid(smp_valid[4]), .lane4_frw_word(frw_word[4]), .lane4_frw_strobe(frw_strobe[4]),
    .lane5_smp_data(smp_data[5]), .lane5_smp_valid(smp_valid[5]), .lane5_frw_word(frw_word[5]), .lane5_frw_strobe(frw_strobe[5]),
    .lane6_smp_data(smp_data[6]), .lane6_smp_valid(smp_valid[6]), .lane6_frw_word(frw_word[6]), .lane6_frw_strobe(frw_strobe[6]),
    .lane7_smp_data(smp_data[7]), .lane7_smp_valid(smp_valid[7]), .lane7_frw_word(frw_word[7]), .lane7_frw_strobe(frw_strobe[7]),
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_lane_n(rst_lane_n),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // lane pins and load clocks inside the design
  logic [LANES-1:0][RESULT_BITS-1:0] pin_tone_re;
  logic [LANES-1:0][RESULT_BITS-1:0] pin_tone_im;
  logic [LANES-1:0][RESULT_BITS-1:0] pin_power;
  logic [LANES-1:0] pin_toggle;
  logic [LANES-1:0][WORD_BITS-1:0] pin_word;
  logic [LANES-1:0] pin_request;
  logic [LANES-1:0] lane_clock;
  logic [LANES-1:0] word_load_clock;
  logic [LANES-1:0] result_load_clock;

  assign pin_tone_re = {dut.u_lane7.res_tone_re, dut.u_lane6.res_tone_re, dut.u_lane5.res_tone_re, dut.u_lane4.res_tone_re,
                        dut.u_lane3.res_tone_re, dut.u_lane2.res_tone_re, dut.u_lane1.res_tone_re, dut.u_lane0.res_tone_re};
  assign pin_tone_im = {dut.u_lane7.res_tone_im, dut.u_lane6.res_tone_im, dut.u_lane5.res_tone_im, dut.u_lane4.res_tone_im,
                        dut.u_lane3.res_tone_im, dut.u_lane2.res_tone_im, dut.u_lane1.res_tone_im, dut.u_lane0.res_tone_im};
  assign pin_power = {dut.u_lane7.res_power, dut.u_lane6.res_power, dut.u_lane5.res_power, dut.u_lane4.res_power,
                      dut.u_lane3.res_power, dut.u_lane2.res_power, dut.u_lane1.res_power, dut.u_lane0.res_power};
  assign pin_toggle = {dut.u_lane7.res_toggle, dut.u_lane6.res_toggle, dut.u_lane5.res_toggle, dut.u_lane4.res_toggle,
                       dut.u_lane3.res_toggle, dut.u_lane2.res_toggle, dut.u_lane1.res_toggle, dut.u_lane0.res_toggle};
  assign pin_word = {dut.u_lane7.upd_word, dut.u_lane6.upd_word, dut.u_lane5.upd_word, dut.u_lane4.upd_word,
                     dut.u_lane3.upd_word, dut.u_lane2.upd_word, dut.u_lane1.upd_word, dut.u_lane0.upd_word};
  assign pin_request = {dut.u_lane7.upd_req, dut.u_lane6.upd_req, dut.u_lane5.upd_req, dut.u_lane4.upd_req,
                        dut.u_lane3.upd_req, dut.u_lane2.upd_req, dut.u_lane1.upd_req, dut.u_lane0.upd_req};
  assign lane_clock = {dut.u_lane7.lane_clock, dut.u_lane6.lane_clock, dut.u_lane5.lane_clock, dut.u_lane4.lane_clock,
                       dut.u_lane3.lane_clock, dut.u_lane2.lane_clock, dut.u_lane1.lane_clock, dut.u_lane0.lane_clock};
  assign word_load_clock = {dut.u_lane7.u_return.capture_clock, dut.u_lane6.u_return.capture_clock,
                            dut.u_lane5.u_return.capture_clock, dut.u_lane4.u_return.capture_clock,
                            dut.u_lane3.u_return.capture_clock, dut.u_lane2.u_return.capture_clock,
                            dut.u_lane1.u_return.capture_clock, dut.u_lane0.u_return.capture_clock};
  assign result_load_clock = {dut.g_lane[7].u_receiver.capture_clk, dut.g_lane[6].u_receiver.capture_clk,
                              dut.g_lane[5].u_receiver.capture_clk, dut.g_lane[4].u_receiver.capture_clk,
                              dut.g_lane[3].u_receiver.capture_clk, dut.g_lane[2].u_receiver.capture_clk,
                              dut.g_lane[1].u_receiver.capture_clk, dut.g_lane[0].u_receiver.capture_clk};

  // checking
  bit checking = 1'b0;
  int violations = 0;
  int captures [LANES];
  int new_results [LANES];
  int word_loads [LANES];
  int new_words [LANES];
  int responses = 0;
  int response_errors = 0;
  realtime result_margin = 1.0e12;
  realtime word_margin = 1.0e12;

  // The last three rising edges of a clock. At a load edge the window opens at the edge two cycles
  // earlier, and the history may or may not hold the load edge itself yet.
  function automatic realtime window_start(input realtime latest, input realtime previous, input realtime earlier);
    if (latest == $realtime)
      return earlier;
    return previous;
  endfunction

  realtime core_latest = -1.0;
  realtime core_previous = -1.0;
  realtime core_earlier = -1.0;

  always @(posedge dut.core_clk) begin
    core_earlier = core_previous;
    core_previous = core_latest;
    core_latest = $realtime;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_check
    realtime lane_latest = -1.0;
    realtime lane_previous = -1.0;
    realtime lane_earlier = -1.0;
    realtime result_changed = -1.0;
    realtime word_changed = -1.0;
    logic [3*RESULT_BITS-1:0] last_result = 'x;
    logic [WORD_BITS-1:0] last_word = 'x;

    always @(posedge lane_clock[k]) begin
      lane_earlier = lane_previous;
      lane_previous = lane_latest;
      lane_latest = $realtime;
    end

    always @(pin_tone_re[k] or pin_tone_im[k] or pin_power[k])
      result_changed = $realtime;

    always @(pin_word[k])
      word_changed = $realtime;

    // top side: the receiver's capture register
    always @(posedge result_load_clock[k]) begin
      realtime start;
      if (checking) begin
        start = window_start(core_latest, core_previous, core_earlier);
        captures[k]++;
        if (start - result_changed < result_margin)
          result_margin = start - result_changed;
        if (start < 0.0 || result_changed >= start) begin
          violations++;
          $display("VIOLATION lane %0d totals changed at %0.3f ns, inside the two clk_core cycles before the capture at %0.3f ns",
                   k, result_changed / 1000.0, $realtime / 1000.0);
        end
        if ({pin_tone_re[k], pin_tone_im[k], pin_power[k]} !== last_result)
          new_results[k]++;
        last_result = {pin_tone_re[k], pin_tone_im[k], pin_power[k]};
      end
    end

    // lane side: the return path's capture register
    always @(posedge word_load_clock[k]) begin
      realtime start;
      if (checking) begin
        start = window_start(lane_latest, lane_previous, lane_earlier);
        word_loads[k]++;
        if (start - word_changed < word_margin)
          word_margin = start - word_changed;
        if (start < 0.0 || word_changed >= start) begin
          violations++;
          $display("VIOLATION lane %0d upd_word changed at %0.3f ns, inside the two lane cycles before the load at %0.3f ns",
                   k, word_changed / 1000.0, $realtime / 1000.0);
        end
        if (pin_word[k] !== last_word)
          new_words[k]++;
        last_word = pin_word[k];
      end
    end

    // samples, changed on the falling edge of the lane's own clock
    always @(negedge lane_clock[k]) begin
      if (checking) begin
        smp_valid[k] = 1'b1;
        for (int w = 0; w < 8; w++)
          smp_data[k][32*w +: 32] = $urandom;
      end
    end
  end

  // Self-test: a 50 ps pulse on one lane's result bus and on another lane's update word, one receiving
  // edge after its qualifier moved, so inside the window of the load that follows.
  initial begin
    logic [RESULT_BITS-1:0] held_tone;
    logic [WORD_BITS-1:0] held_word;
    if ($test$plusargs("disturb")) begin
      fork
        begin
          wait (checking);
          repeat (3)
            @(pin_toggle[RESULT_LANE]);
          @(posedge dut.core_clk);
          #(100.0);
          held_tone = dut.u_lane2.u_accum.res_tone_re;
          $display("self-test: lane %0d res_tone_re disturbed at %0.3f ns", RESULT_LANE, $realtime / 1000.0);
          force dut.u_lane2.u_accum.res_tone_re = ~held_tone;
          #(50.0);
          force dut.u_lane2.u_accum.res_tone_re = held_tone;
          release dut.u_lane2.u_accum.res_tone_re;
        end
        begin
          wait (checking);
          wait (new_words[WORD_LANE] == 1);
          @(pin_request[WORD_LANE]);
          @(posedge lane_clock[WORD_LANE]);
          #(100.0);
          held_word = dut.g_lane[5].u_mailbox.upd_word;
          $display("self-test: lane %0d upd_word disturbed at %0.3f ns", WORD_LANE, $realtime / 1000.0);
          force dut.g_lane[5].u_mailbox.upd_word = ~held_word;
          #(50.0);
          force dut.g_lane[5].u_mailbox.upd_word = held_word;
          release dut.g_lane[5].u_mailbox.upd_word;
        end
      join
    end
  end

  // packets
  always @(posedge clk_core) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready) begin
      responses++;
      if (pkt_out_data[27:24] !== 4'h0) begin
        response_errors++;
        $display("error: response %08h", pkt_out_data);
      end
    end
  end

  task automatic send(input logic [31:0] word);
    @(negedge clk_core);
    pkt_in_data = word;
    pkt_in_valid = 1'b1;
    do
      @(posedge clk_core);
    while (pkt_in_ready !== 1'b1);
    @(negedge clk_core);
    pkt_in_valid = 1'b0;
  endtask

  int writes = 0;

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    send({4'h1, 4'h0, 8'(writes), address});
    send(value);
    writes++;
  endtask

  initial begin
    int events;
    int timeout_ns;
    int least;
    int checked_captures;
    int checked_loads;
    bit vacuous;

    for (int k = 0; k < LANES; k++) begin
      smp_data[k] = '0;
      captures[k] = 0;
      new_results[k] = 0;
      word_loads[k] = 0;
      new_words[k] = 0;
    end
    if (!$value$plusargs("events=%d", events))
      events = 3;
    if (!$value$plusargs("timeout_ns=%d", timeout_ns))
      timeout_ns = 8000;

    // both resets at their minimum length
    #(3100.0);
    rst_core_n = 1'b0;
    rst_lane_n = '0;
    fork
      #(16 * CORE_PERIOD) rst_core_n = 1'b1;
      #(16 * B_PERIOD) rst_lane_n = '1;
    join
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime / 1000.0);

    // N = 1 and a delay row that averages the eight phases, so every result gives its lane a new word.
    // Lanes 4 to 7 move to clk_b.
    repeat (3)
      @(posedge clk_core);
    write_register(16'h0003, 32'd1);
    for (int k = 0; k < LANES; k++)
      write_register(16'h0020 + 16'(k), 32'h0020_0000);
    write_register(16'h0004, 32'd1);
    write_register(16'h0001, 32'h0000_00ff);
    write_register(16'h0002, 32'h0000_00f0);
    $display("configured at %0.3f ns", $realtime / 1000.0);

    // run until every lane has loaded enough new results and words
    do begin
      @(posedge clk_core);
      least = events;
      for (int k = 0; k < LANES; k++) begin
        if (new_results[k] < least)
          least = new_results[k];
        if (new_words[k] < least)
          least = new_words[k];
      end
    end while (least < events && $realtime < timeout_ns * 1000.0);

    checked_captures = 0;
    checked_loads = 0;
    vacuous = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      $display("lane %0d: %0d result captures (%0d new values), %0d word loads (%0d new values)",
               k, captures[k], new_results[k], word_loads[k], new_words[k]);
      checked_captures += captures[k];
      checked_loads += word_loads[k];
      if (new_results[k] == 0 || new_words[k] == 0)
        vacuous = 1'b1;
    end
    $display("least time from a change to the opening of its window: totals %0.3f ns, upd_word %0.3f ns",
             result_margin / 1000.0, word_margin / 1000.0);
    $display("checked %0d result captures and %0d word loads in %0.3f ns, %0d violations",
             checked_captures, checked_loads, $realtime / 1000.0, violations);
    if (least < events)
      $display("error: fewer than %0d new results and words in every lane by %0d ns", events, timeout_ns);
    if (responses != writes || response_errors != 0)
      $display("error: %0d responses to %0d writes, %0d with an error status", responses, writes, response_errors);
    if (violations == 0 && !vacuous && least >= events && responses == writes && response_errors == 0)
      $display("CROSSING HOLD PASS");
    else
      $display("CROSSING HOLD FAIL");
    $finish;
  end

endmodule
