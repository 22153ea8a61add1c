// Self-checking top-level testbench of courser_tfe
//
// Review cases and the checks that cover them
//   R1 history entry width    history: N = 256 over 520 blocks, every word checked
//   R2 phase wrap             wrap: START below the 2^28-symbol wrap, 200 ppm drift
//   R3 block total overflow   fullscale: saturated samples, entries read back
//   R4 core reset moves lanes reset_core: CLK_SEL and strobe clock after a core reset in func_b
//   R5 one-sided resets       reset_core, reset_lane, reset_min: no forged strobe or word;
//                             reset_min: each lane released one core cycle after the core, then cleared
//   R6 window sums on N change window: N 256 -> 64 -> 1 in traffic; commit: commit in flight
//   R7 SRAM model             history and packets: entries and leaving rows read back
//   S1 start rule             reset_lane: lane 0 restarts against lane 1; lanes 0 to 3 read 0.49 and
//                             4 to 7 read 0.51 symbol, then START and OFFSET put each placement
//                             at 0x7fff or 0x8000 from its target, over every target fraction bit
//   S2 req and ack chase      reset_min: core reset swept over an update handshake
//   S3 quick select writes    mixed_clocks: two CLK_SEL writes four cycles apart
//   S4 lane clear             reset_lane, mixed_clocks: restart after a reset or a switch;
//                             workload_b: a result inside a switch's clear leaves the next one dropped
//   S5 modulo rule            wrap: N = 1, weights -3.5 to 3.5, one lane wraps first
//   F1 result intake          commit_burst: COMMITs 61 ns apart against eight results together, and
//                             every 95 ns, clean and dirty; clear_storm: lane 7 reset every 91 ns and
//                             switched every 105 ns. RESULTS and HIST rows move together on the others
//   F2 word latency           clear_latency: every word of lanes 0 to 6 within 160 ns over lane 7
//                             resets and clean COMMITs placed against lane 0's results
//   F3 window lengths         window_exact: status 3 off the powers of two, and a word of zero at
//                             N = 4, 256 and 1 for a phase of 2^20 symbols on every lane and block
//   F5 lane clear refill      clear_refill: lane 7's select changed, then the lane reset, at placements
//                             across a burst of results of lanes 0 to 6. STATUS bits 7 and 26 stay low
//                             and lanes 0 to 6 get no word until lane 7's window can refill

module courser_tfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tfe_pkg::*;
  import tfe_tb_pkg::*;

  localparam int STEPS = 1400;
  localparam int PENDING = 24;
  localparam real NEVER = 1.0e12;
  localparam real LATENCY_MIN = 12.0;
  localparam real LATENCY_LIMIT = 160.0;
  localparam real APPLIED_AGE = 150.0;

  localparam int NORMAL = 0;
  localparam int DROPPED = 1;
  localparam int MAYBE = 2;
  localparam int AMBIGUOUS = 3;

  localparam int ALIGNED = 0;
  localparam int RANDOM = 1;
  localparam int FULL_SCALE = 2;
  localparam int EXACT = 3;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_HIST = 4'h3;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] LANE_ENABLE = 16'h0001;
  localparam logic [15:0] CLK_SEL = 16'h0002;
  localparam logic [15:0] WINDOW = 16'h0003;
  localparam logic [15:0] COMMIT = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0005;
  localparam logic [15:0] START_LO = 16'h0006;
  localparam logic [15:0] START_HI = 16'h0007;
  localparam logic [15:0] RESULTS = 16'h0008;
  localparam logic [15:0] WORDS = 16'h0010;
  localparam logic [15:0] HIST = 16'h0018;
  localparam logic [15:0] MATRIX = 16'h0020;
  localparam logic [15:0] WEIGHT = 16'h0050;
  localparam logic [15:0] OFFSET = 16'h0058;
  localparam logic [15:0] PHASE = 16'h0060;

  // Run settings: +test names one plan, or several joined by commas
  string test_name;
  string plan_name;
  string plan_queue [$];
  int seed;
  bit verbose;
  real period_a;
  real period_b;
  real period_core;
  real period_scan;
  real watchdog_ns;

  // Ports
  logic clk_a;
  logic clk_b;
  logic clk_core;
  logic scan_clk;
  logic rst_core_n;
  logic [7:0] rst_lane_n;
  logic [255:0] smp_data [8];
  logic [7:0] smp_valid;
  logic [31:0] frw_word [8];
  logic [7:0] frw_strobe;
  logic [31:0] pkt_in_data;
  logic pkt_in_valid;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_valid;
  logic pkt_out_ready;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  courser_tfe dut (
    .lane0_smp_data(smp_data[0]),
    .lane0_smp_valid(smp_valid[0]),
    .lane0_frw_word(frw_word[0]),
    .lane0_frw_strobe(frw_strobe[0]),
    .lane1_smp_data(smp_data[1]),
    .lane1_smp_valid(smp_valid[1]),
    .lane1_frw_word(frw_word[1]),
    .lane1_frw_strobe(frw_strobe[1]),
    .lane2_smp_data(smp_data[2]),
    .lane2_smp_valid(smp_valid[2]),
    .lane2_frw_word(frw_word[2]),
    .lane2_frw_strobe(frw_strobe[2]),
    .lane3_smp_data(smp_data[3]),
    .lane3_smp_valid(smp_valid[3]),
    .lane3_frw_word(frw_word[3]),
    .lane3_frw_strobe(frw_strobe[3]),
    .lane4_smp_data(smp_data[4]),
    .lane4_smp_valid(smp_valid[4]),
    .lane4_frw_word(frw_word[4]),
    .lane4_frw_strobe(frw_strobe[4]),
    .lane5_smp_data(smp_data[5]),
    .lane5_smp_valid(smp_valid[5]),
    .lane5_frw_word(frw_word[5]),
    .lane5_frw_strobe(frw_strobe[5]),
    .lane6_smp_data(smp_data[6]),
    .lane6_smp_valid(smp_valid[6]),
    .lane6_frw_word(frw_word[6]),
    .lane6_frw_strobe(frw_strobe[6]),
    .lane7_smp_data(smp_data[7]),
    .lane7_smp_valid(smp_valid[7]),
    .lane7_frw_word(frw_word[7]),
    .lane7_frw_strobe(frw_strobe[7]),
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

  // Failure report
  function automatic void fail(string message);
    $display("%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Pseudo-random source, seeded from +seed
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Clocks
  real last_rise_a;
  real last_rise_b;
  real last_rise_core;
  longint cycles_a;
  longint cycles_b;

  task automatic run_clock_a();
    real high;
    high = $floor(period_a * 500.0 + 0.5) / 1000.0;
    #0.137;
    forever begin
      last_rise_a = $realtime;
      cycles_a++;
      clk_a = 1'b1;
      #(high);
      clk_a = 1'b0;
      #(period_a - high);
    end
  endtask

  bit hold_clk_b;
  bit hold_scan_clk;

  task automatic run_clock_b();
    real high;
    high = $floor(period_b * 500.0 + 0.5) / 1000.0;
    #0.411;
    forever begin
      while (hold_clk_b)
        #(period_b);
      last_rise_b = $realtime;
      cycles_b++;
      clk_b = 1'b1;
      #(high);
      clk_b = 1'b0;
      #(period_b - high);
    end
  endtask

  task automatic run_clock_core();
    #0.263;
    forever begin
      last_rise_core = $realtime;
      clk_core = 1'b1;
      #(period_core / 2.0);
      clk_core = 1'b0;
      #(period_core / 2.0);
    end
  endtask

  task automatic run_clock_scan();
    #1.31;
    forever begin
      while (hold_scan_clk)
        #(period_scan);
      scan_clk = 1'b1;
      #(period_scan / 2.0);
      scan_clk = 1'b0;
      #(period_scan / 2.0);
    end
  endtask

  // Lane stimulus state
  bit lane_on_b [8];
  bit lane_switching [8];
  bit lane_traffic [8];
  bit lane_in_reset [8];
  real lane_reset_time [8];
  int lane_edges [8];
  int lane_mode [8];
  int lane_valid_percent [8];
  int lane_beats [8];
  int lane_blocks [8];
  int lane_aligned_blocks [8];
  longint lane_power [8];
  longint lane_tone_re [8];
  longint lane_tone_im [8];
  int previous_i [8][2];
  int previous_q [8][2];
  real pattern_u [8];
  real pattern_v [8];
  int exact_u [8];
  int exact_v [8];
  bit lane_drop_next [8];
  bit lane_stopping [8];
  real stimulus_base;
  real stimulus_rate;
  real stimulus_time0;
  real stimulus_offset [8];

  // Steps seen by the core: block results and lane clears
  int step_count [8];
  int commit_count [8];
  bit step_clear [8][STEPS];
  real step_time [8][STEPS];
  logic [RESULT_BITS-1:0] step_re [8][STEPS];
  logic [RESULT_BITS-1:0] step_im [8][STEPS];
  logic [RESULT_BITS-1:0] step_pw [8][STEPS];
  logic [15:0] step_angle [8][STEPS];
  int step_status [8][STEPS];
  int step_length [8][STEPS];
  bit step_word [8][STEPS];
  real clear_start [8];
  real clear_release [8];

  // Applied state of the core
  lane_state_t committed [8];
  logic [63:0] history [8][256];
  bit history_known [8][256];
  bit row_known [8];
  real full_since [8];
  int results_low [8];
  int results_high [8];
  int words_seen [8];
  int words_matched;
  real last_latency [8];

  // States after each pending step
  lane_state_t trajectory [8][PENDING+1];
  logic [63:0] trajectory_entry [8][PENDING+1];
  bit trajectory_write [8][PENDING+1];
  logic [7:0] trajectory_row [8][PENDING+1];

  // Register mirror
  typedef struct packed {
    logic [47:0][31:0] matrix;
    logic [7:0][7:0] weight;
    logic [7:0] enable;
    logic dirty;
  } word_config_t;

  word_config_t config_now;
  word_config_t config_before;
  real config_time;
  int window_length;
  phase_t start_now;
  phase_t start_before;
  logic [31:0] offset_now [8];
  logic [31:0] offset_before [8];
  real start_change_time;
  real disturb_time;
  logic [7:0] clksel_request;
  logic [7:0] clksel_applied;

  // Figures
  real worst_latency;
  real figure_from;
  real figure_to;
  int figure_words [8];
  real figure_first [8];
  real figure_last [8];

  // Strobe monitor state
  real strobe_rise [8];
  real word_change [8];

  // Latency, intake and zero-word checks
  logic [7:0] latency_lanes;
  real latency_from;
  real latency_to;
  real worst_checked;
  int intake_results [8];
  int intake_rows [8];
  int intake_blocks [8];
  bit zero_words;

  // Under strict timing a word belongs to a block at most 200 ns old, and the other lanes' steps
  // older than APPLIED_AGE are taken as applied. This keeps the grant orders to try few when
  // words have stopped for a while, or are equal from block to block.
  bit strict_timing;
  bit relaxed_search;
  real write_lead;
  real stagger_offset [8];

  // Step bookkeeping
  function automatic int classify(int lane, real done);
    real end_low;
    real end_high;
    if (done + 20.0 < clear_start[lane])
      return NORMAL;
    if (clear_release[lane] >= NEVER)
      return DROPPED;
    end_low = clear_start[lane] + 32.0 * period_core;
    if (clear_release[lane] > end_low)
      end_low = clear_release[lane];
    end_high = clear_release[lane] + 72.0;
    if (done + 20.0 < end_low)
      return DROPPED;
    if (done + 4.0 > end_high)
      return NORMAL;
    return AMBIGUOUS;
  endfunction

  function automatic void add_event(int lane, real done);
    int s;
    s = step_count[lane];
    if (s >= STEPS)
      fail("bench: step table full");
    step_clear[lane][s] = 1'b0;
    step_time[lane][s] = done;
    step_re[lane][s] = total_bits(lane_tone_re[lane]);
    step_im[lane][s] = total_bits(lane_tone_im[lane]);
    step_pw[lane][s] = total_bits(lane_power[lane]);
    step_angle[lane][s] = cordic_angle(step_re[lane][s], step_im[lane][s]);
    step_length[lane][s] = window_length;
    step_word[lane][s] = 1'b0;
    step_status[lane][s] = classify(lane, done);
    if (lane_drop_next[lane]) begin
      step_status[lane][s] = DROPPED;
      lane_drop_next[lane] = 1'b0;
    end
    step_count[lane] = s + 1;
    if (verbose)
      $display("%0.3f ns: lane %0d step %0d block done at %0.3f ns, status %0d, angle %04h", $realtime, lane, s,
               done, step_status[lane][s], step_angle[lane][s]);
  endfunction

  function automatic void add_clear(int lane, real start, real release_time);
    int s;
    s = step_count[lane];
    if (s >= STEPS)
      fail("bench: step table full");
    for (int j = commit_count[lane]; j < s; j++) begin
      if (!step_clear[lane][j] && step_status[lane][j] == NORMAL && step_time[lane][j] > start - 150.0)
        step_status[lane][j] = MAYBE;
    end
    step_clear[lane][s] = 1'b1;
    step_time[lane][s] = start;
    step_status[lane][s] = NORMAL;
    step_length[lane][s] = window_length;
    step_word[lane][s] = 1'b0;
    step_count[lane] = s + 1;
    clear_start[lane] = start;
    clear_release[lane] = release_time;
    if (verbose)
      $display("%0.3f ns: lane %0d step %0d clear from %0.3f ns", $realtime, lane, s, start);
    lane_aligned_blocks[lane] = 0;
    disturb_time = $realtime;
  endfunction

  function automatic int reachable(int lane, real limit, bit for_word);
    int n;
    int s;
    n = 0;
    for (int j = 0; j < step_count[lane] - commit_count[lane]; j++) begin
      s = commit_count[lane] + j;
      if (step_clear[lane][s]) begin
        if (step_time[lane][s] >= (for_word ? limit + LATENCY_MIN : limit))
          break;
      end else begin
        if (step_time[lane][s] >= limit)
          break;
      end
      n = j + 1;
    end
    return n;
  endfunction

  // Steps of a lane that are surely applied before a block that completed at the given time
  function automatic int certain(int lane, real limit);
    int n;
    int s;
    n = 0;
    for (int j = 0; j < step_count[lane] - commit_count[lane]; j++) begin
      s = commit_count[lane] + j;
      if (step_clear[lane][s] ? step_time[lane][s] >= limit : step_time[lane][s] >= limit - 150.0)
        break;
      n = j + 1;
    end
    return n;
  endfunction

  // With results never held off, every step that came this long before a strobe is in theta
  function automatic int applied_floor(int lane, real strobe_time);
    int n;
    n = 0;
    for (int j = 0; j < step_count[lane] - commit_count[lane]; j++) begin
      if (step_time[lane][commit_count[lane] + j] >= strobe_time - APPLIED_AGE)
        break;
      n = j + 1;
    end
    return n;
  endfunction

  function automatic bit cleared_before(int lane, real limit);
    for (int j = 0; j < certain(lane, limit); j++) begin
      if (step_clear[lane][commit_count[lane] + j])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Start rule over the states that the order of grants allows
  function automatic phase_t offset_phase(int lane, bit earlier);
    return sext32(earlier ? offset_before[lane] : offset_now[lane]);
  endfunction

  function automatic void start_lane(int lane, real event_time, logic [15:0] angle, int pass,
                                     inout lane_state_t state);
    phase_t targets [$];
    phase_t result;
    bit settled;
    bit all_started;
    bit recent;
    int reach;
    lane_state_t other;
    recent = (event_time > start_change_time - 200.0) && (event_time < start_change_time);
    settled = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (settled || r == lane)
        continue;
      reach = (pass == 0) ? 0 : reachable(r, event_time + 150.0, 1'b0);
      all_started = 1'b1;
      for (int n = (pass == 0) ? 0 : certain(r, event_time); n <= reach; n++) begin
        other = (pass == 0) ? committed[r] : trajectory[r][n];
        if (pass == 0 && cleared_before(r, event_time))
          other.started = 1'b0;
        if (other.started && !other.poison) begin
          targets.push_back(other.p - offset_phase(r, 1'b0) + offset_phase(lane, 1'b0));
          if (recent)
            targets.push_back(other.p - offset_phase(r, 1'b1) + offset_phase(lane, 1'b1));
        end else begin
          all_started = 1'b0;
        end
      end
      if (all_started)
        settled = 1'b1;
    end
    if (!settled) begin
      targets.push_back(start_now + offset_phase(lane, 1'b0));
      if (recent)
        targets.push_back(start_before + offset_phase(lane, 1'b1));
    end
    result = start_phase(targets[0], angle);
    state.poison = 1'b0;
    foreach (targets[i]) begin
      if (start_phase(targets[i], angle) != result)
        state.poison = 1'b1;
    end
    state.p = result;
    state.started = 1'b1;
  endfunction

  function automatic logic [63:0] entry_at(int lane, logic [7:0] row, int upto);
    for (int j = upto; j >= 1; j--) begin
      if (trajectory_write[lane][j] && trajectory_row[lane][j] == row)
        return trajectory_entry[lane][j];
    end
    return history[lane][row];
  endfunction

  function automatic void compute_trajectories();
    lane_state_t state;
    int s;
    int pending;
    phase_t old_phase;
    logic [63:0] leaving;
    // later passes see the starts that earlier passes found for the other lanes
    for (int pass = 0; pass < 3; pass++) begin
      for (int lane = 0; lane < 8; lane++) begin
        pending = step_count[lane] - commit_count[lane];
        if (pending > PENDING)
          fail($sformatf("bench: %0d steps of lane %0d pending", pending, lane));
        state = committed[lane];
        trajectory[lane][0] = state;
        trajectory_write[lane][0] = 1'b0;
        for (int j = 0; j < pending; j++) begin
          s = commit_count[lane] + j;
          trajectory_write[lane][j+1] = 1'b0;
          if (step_clear[lane][s]) begin
            state.fill = 0;
            state.s0 = '0;
            state.s1 = '0;
            state.started = 1'b0;
            state.full = 1'b0;
            state.poison = 1'b0;
          end else if (step_status[lane][s] == AMBIGUOUS) begin
            state.poison = 1'b1;
          end else if (step_status[lane][s] != DROPPED) begin
            if (!state.started)
              start_lane(lane, step_time[lane][s], step_angle[lane][s], pass, state);
            else
              state.p = unwrap(state.p, step_angle[lane][s]);
            old_phase = '0;
            if (state.fill >= step_length[lane][s]) begin
              leaving = entry_at(lane, state.row - 8'(step_length[lane][s]), j);
              old_phase = leaving_phase(state.p, leaving);
            end
            window_update(state, state.p, old_phase, step_length[lane][s]);
            state.full = (state.fill == step_length[lane][s]);
            trajectory_write[lane][j+1] = 1'b1;
            trajectory_row[lane][j+1] = state.row;
            trajectory_entry[lane][j+1] = history_entry(state.p, step_re[lane][s], step_im[lane][s],
                                                         step_pw[lane][s]);
            state.row = state.row + 8'd1;
          end
          trajectory[lane][j+1] = state;
        end
      end
    end
  endfunction

  // Words
  function automatic bit word_required(int lane, int s);
    if (step_status[lane][s] != NORMAL)
      return 1'b0;
    if (step_time[lane][s] < disturb_time + 400.0 || step_time[lane][s] < config_time + 400.0)
      return 1'b0;
    if (!config_now.enable[lane] || config_now.dirty)
      return 1'b0;
    for (int l = 0; l < 8; l++) begin
      if (config_now.enable[l] && l != lane && !(committed[l].full && full_since[l] < step_time[lane][s] - 100.0))
        return 1'b0;
    end
    if (!committed[lane].full || full_since[lane] > step_time[lane][s] - 100.0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void commit_steps(int lane, int count);
    int s;
    for (int j = 1; j <= count; j++) begin
      s = commit_count[lane];
      if (!step_clear[lane][s]) begin
        results_high[lane]++;
        if (step_status[lane][s] == NORMAL || step_word[lane][s])
          results_low[lane]++;
      end
      if (!step_clear[lane][s] && step_status[lane][s] != DROPPED) begin
        if (!step_word[lane][s] && word_required(lane, s))
          fail($sformatf("lane %0d: no word for the block completed at %0.3f ns", lane, step_time[lane][s]));
        if (step_status[lane][s] == MAYBE && !step_word[lane][s])
          row_known[lane] = 1'b0;
        if (step_status[lane][s] == AMBIGUOUS)
          row_known[lane] = 1'b0;
        if (trajectory_write[lane][j]) begin
          history[lane][trajectory_row[lane][j]] = trajectory_entry[lane][j];
          history_known[lane][trajectory_row[lane][j]] = row_known[lane];
        end
      end
      if (!committed[lane].full && trajectory[lane][j].full)
        full_since[lane] = step_time[lane][s];
      if (!trajectory[lane][j].full)
        full_since[lane] = NEVER;
      committed[lane] = trajectory[lane][j];
      commit_count[lane] = s + 1;
    end
    for (int j = 0; j + count <= PENDING; j++) begin
      trajectory[lane][j] = trajectory[lane][j + count];
      trajectory_write[lane][j] = trajectory_write[lane][j + count];
      trajectory_row[lane][j] = trajectory_row[lane][j + count];
      trajectory_entry[lane][j] = trajectory_entry[lane][j + count];
    end
  endfunction

  function automatic logic [31:0] candidate_word(word_config_t setting, int lane, int choice [8],
                                                 output bit allowed, output bit unknown);
    phase_t theta [3];
    lane_state_t state;
    theta[0] = '0;
    theta[1] = '0;
    theta[2] = '0;
    allowed = setting.enable[lane] && !setting.dirty;
    unknown = 1'b0;
    for (int l = 0; l < 8; l++) begin
      state = trajectory[l][choice[l]];
      if (setting.enable[l] && !state.full)
        allowed = 1'b0;
      if (state.full) begin
        if (state.poison)
          unknown = 1'b1;
        for (int r = 0; r < 3; r++)
          theta[r] = theta[r] + coef_product(setting.matrix[16*r + l], state.s0)
                              + coef_product(setting.matrix[16*r + 8 + l], state.s1);
      end
    end
    return farrow_word(theta[0], theta[1], theta[2], setting.weight[lane]);
  endfunction

  function automatic void match_word(int lane, logic [31:0] word, real strobe_time);
    int options [8][PENDING+1];
    int option_count [8];
    int choice [8];
    int index [8];
    int lowest [8];
    int limit;
    int floor;
    int s;
    int total;
    bit found;
    bit allowed;
    bit unknown;
    bit use_config [2];
    word_config_t setting;
    logic [31:0] expected;
    logic [31:0] likely;
    string seen;

    compute_trajectories();
    use_config[0] = strobe_time > config_time - 10.0;
    use_config[1] = strobe_time < config_time + 60.0;
    found = 1'b0;
    likely = 'x;
    limit = reachable(lane, strobe_time - LATENCY_MIN, 1'b1);
    for (int i = 0; i < limit && !found; i++) begin
      s = commit_count[lane] + i;
      if (step_clear[lane][s] || step_status[lane][s] == DROPPED || step_status[lane][s] == AMBIGUOUS)
        continue;
      if (strict_timing && !relaxed_search && step_time[lane][s] < strobe_time - LATENCY_LIMIT - 40.0)
        continue;

      // grant orders that the timing allows
      total = 1;
      for (int l = 0; l < 8; l++) begin
        option_count[l] = 0;
        if (l == lane) begin
          options[l][0] = i + 1;
          option_count[l] = 1;
        end else begin
          floor = (strict_timing && !relaxed_search) ? applied_floor(l, strobe_time) : 0;
          for (int n = floor; n <= reachable(l, strobe_time - LATENCY_MIN, 1'b1); n++) begin
            if (n > floor && !step_clear[l][commit_count[l] + n - 1]
                && step_status[l][commit_count[l] + n - 1] == DROPPED)
              continue;
            options[l][option_count[l]] = n;
            option_count[l]++;
          end
        end
        total = total * option_count[l];
        index[l] = 0;
        lowest[l] = PENDING + 1;
      end
      if (total > 50000)
        fail($sformatf("bench: %0d grant orders to try for lane %0d", total, lane));

      for (int c = 0; c < total; c++) begin
        for (int l = 0; l < 8; l++)
          choice[l] = options[l][index[l]];
        for (int k = 0; k < 2; k++) begin
          if (!use_config[k])
            continue;
          setting = (k == 0) ? config_now : config_before;
          expected = candidate_word(setting, lane, choice, allowed, unknown);
          if (!allowed)
            continue;
          if (c == total - 1 || likely === 'x)
            likely = expected;
          if (verbose && expected != word)
            $display("  lane %0d candidate %08h from steps %0d %0d %0d %0d %0d %0d %0d %0d, setting %0d", lane,
                     expected, choice[0], choice[1], choice[2], choice[3], choice[4], choice[5], choice[6],
                     choice[7], k);
          if (expected == word) begin
            if (unknown)
              fail($sformatf("bench: lane %0d word depends on a lane whose start the bench cannot predict", lane));
            found = 1'b1;
            for (int l = 0; l < 8; l++) begin
              if (choice[l] < lowest[l])
                lowest[l] = choice[l];
            end
          end
        end
        for (int l = 0; l < 8; l++) begin
          index[l]++;
          if (index[l] < option_count[l])
            break;
          index[l] = 0;
        end
      end

      if (found) begin
        step_word[lane][s] = 1'b1;
        if (latency_checked(lane, s)) begin
          if (strobe_time - step_time[lane][s] > LATENCY_LIMIT)
            fail($sformatf("lane %0d: word %0.3f ns after the block completed at %0.3f ns, limit %0.0f ns", lane,
                           strobe_time - step_time[lane][s], step_time[lane][s], LATENCY_LIMIT));
          if (strobe_time - step_time[lane][s] > worst_checked)
            worst_checked = strobe_time - step_time[lane][s];
        end
        if (relaxed_search) begin
          fail($sformatf("lane %0d: frw_word %08h fits its block at %0.3f ns, %0.3f ns before, only with results over %0.0f ns old held off",
                         lane, word, step_time[lane][s], strobe_time - step_time[lane][s], APPLIED_AGE));
          return;
        end
        if (strobe_time - step_time[lane][s] > worst_latency && strobe_time > figure_from
            && strobe_time < figure_to)
          worst_latency = strobe_time - step_time[lane][s];

        // Throughput counts the blocks whose words arrived, at the time each block retired, so the
        // arbiter's wait of up to seven core cycles before a grant does not read as a slower lane.
        if (strobe_time > figure_from && strobe_time < figure_to) begin
          if (figure_words[lane] == 0)
            figure_first[lane] = step_time[lane][s];
          figure_last[lane] = step_time[lane][s];
          figure_words[lane]++;
        end
        for (int j = 0; j < i; j++) begin
          if (latency_checked(lane, commit_count[lane] + j))
            fail($sformatf("lane %0d: the block completed at %0.3f ns got no word", lane,
                           step_time[lane][commit_count[lane] + j]));
          if (!step_clear[lane][commit_count[lane] + j] && step_status[lane][commit_count[lane] + j] == NORMAL
              && word_required(lane, commit_count[lane] + j))
            fail($sformatf("lane %0d: word of the block completed at %0.3f ns was skipped", lane,
                           step_time[lane][commit_count[lane] + j]));
        end
        for (int l = 0; l < 8; l++) begin
          if (l != lane && lowest[l] > 0)
            commit_steps(l, lowest[l]);
        end
        last_latency[lane] = strobe_time - step_time[lane][s];
        commit_steps(lane, i + 1);
        words_matched++;
        if (verbose)
          $display("%0.3f ns: lane %0d word %08h, block %0d done at %0.3f ns", strobe_time, lane, word, s,
                   step_time[lane][s]);
      end
    end

    // a word that fits only a late result or an old block is reported as such
    if (!found && strict_timing && !relaxed_search) begin
      relaxed_search = 1'b1;
      match_word(lane, word, strobe_time);
      relaxed_search = 1'b0;
      return;
    end
    if (!found) begin
      seen = "";
      for (int l = 0; l < 8; l++)
        seen = {seen, $sformatf(" %0d/%0d", commit_count[l], step_count[l])};
      fail($sformatf("lane %0d: frw_word %08h matches no block in flight (expected about %08h; steps applied/seen%s; enable %02h dirty %0d)",
                     lane, word, likely, seen, config_now.enable, config_now.dirty));
    end
  endfunction

  // Blocks whose word must arrive within the limit
  function automatic bit latency_checked(int lane, int s);
    return latency_lanes[lane] && !step_clear[lane][s] && step_status[lane][s] == NORMAL
           && step_time[lane][s] >= latency_from && step_time[lane][s] < latency_to;
  endfunction

  // A late word is reported with its latency when it comes, a missing one 60 ns after the limit,
  // long before the lane's next block
  task automatic watch_latency();
    forever begin
      #1.0;
      for (int lane = 0; lane < 8; lane++) begin
        if (!latency_lanes[lane])
          continue;
        for (int s = commit_count[lane]; s < step_count[lane]; s++) begin
          if (step_time[lane][s] > $realtime - LATENCY_LIMIT - 60.0)
            break;
          if (latency_checked(lane, s) && !step_word[lane][s])
            fail($sformatf("lane %0d: no word %0.0f ns after the block completed at %0.3f ns", lane,
                           $realtime - step_time[lane][s], step_time[lane][s]));
        end
      end
    end
  endtask

  // Steps whose word can no longer come are applied here
  task automatic retire_old_steps();
    bit any;
    int s;
    forever begin
      #20.0;
      any = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        s = commit_count[lane];
        if (s < step_count[lane] && step_time[lane][s] < $realtime - 500.0)
          any = 1'b1;
      end
      if (any) begin
        compute_trajectories();
        for (int lane = 0; lane < 8; lane++) begin
          s = commit_count[lane];
          while (s < step_count[lane] && step_time[lane][s] < $realtime - 500.0) begin
            commit_steps(lane, 1);
            s = commit_count[lane];
          end
        end
      end
    end
  endtask

  // Lane stimulus
  function automatic real stimulus_phase(int lane);
    return stimulus_base + stimulus_offset[lane] + stimulus_rate * ($realtime - stimulus_time0);
  endfunction

  function automatic logic [7:0] clip8(int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  function automatic logic [255:0] aligned_beat(int lane);
    logic [255:0] data;
    real level;
    int i_value;
    int q_value;
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 8; n++) begin
        case (n % 4)
          0: level = pattern_u[lane];
          1: level = pattern_v[lane];
          2: level = -pattern_u[lane];
          default: level = -pattern_v[lane];
        endcase
        i_value = int'(level) + random_below(5) - 2;
        q_value = int'(level / 2.0) + random_below(5) - 2;
        data[128*p + 16*n +: 16] = {clip8(i_value), clip8(q_value)};
      end
    end
    return data;
  endfunction

  // I alone, u v -u -v in rounded units, so every block tone is exactly 2048 (u^2 - v^2) + j 4096 u v.
  // From the third block after a start or clear, u steps through 1, 2 and 3 times its value, so that
  // successive words differ and each strobe can be tied to its own block.
  function automatic logic [255:0] exact_beat(int lane);
    logic [255:0] data;
    int level;
    int u;
    u = exact_u[lane];
    if (lane_aligned_blocks[lane] >= 2)
      u = u * (1 + lane_aligned_blocks[lane] % 3);
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 8; n++) begin
        case (n % 4)
          0: level = u;
          1: level = exact_v[lane];
          2: level = -u;
          default: level = -exact_v[lane];
        endcase
        data[128*p + 16*n +: 16] = {clip8(level * (1 << (8 - TIMING_BITS))), 8'd0};
      end
    end
    return data;
  endfunction

  function automatic logic [15:0] exact_angle(int u, int v);
    return cordic_angle(total_bits(longint'(2048 * (u * u - v * v))), total_bits(longint'(4096 * u * v)));
  endfunction

  function automatic logic [255:0] full_scale_beat(int lane);
    logic [255:0] data;
    logic [7:0] i_value;
    logic [7:0] q_value;
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 8; n++) begin
        case (lane)
          0: begin
            i_value = 8'h7f;
            q_value = 8'h7f;
          end
          1: begin
            i_value = 8'h80;
            q_value = 8'h80;
          end
          2: begin
            i_value = (n % 2 == 0) ? 8'h80 : 8'h7f;
            q_value = i_value;
          end
          3: begin
            i_value = (n % 4 < 2) ? 8'h80 : 8'h7f;
            q_value = i_value;
          end
          4: begin
            i_value = (n % 2 == 0) ? 8'h80 : 8'h00;
            q_value = i_value;
          end
          5: begin
            i_value = 8'h7f;
            q_value = 8'h80;
          end
          6: begin
            i_value = random_word()[0] ? 8'h7f : 8'h80;
            q_value = random_word()[0] ? 8'h7f : 8'h80;
          end
          default: begin
            i_value = (n % 4 == 0) ? 8'h7f : (n % 4 == 2) ? 8'h80 : random_word()[0] ? 8'h7f : 8'h80;
            q_value = 8'h80;
          end
        endcase
        data[128*p + 16*n +: 16] = {i_value, q_value};
      end
    end
    return data;
  endfunction

  function automatic void accept_beat(int lane, logic [255:0] data, real edge_time);
    longint power;
    longint tone_re;
    longint tone_im;
    int previous_i_lane [2];
    int previous_q_lane [2];
    previous_i_lane[0] = previous_i[lane][0];
    previous_i_lane[1] = previous_i[lane][1];
    previous_q_lane[0] = previous_q[lane][0];
    previous_q_lane[1] = previous_q[lane][1];
    beat_sums(data, previous_i_lane, previous_q_lane, power, tone_re, tone_im);
    previous_i[lane][0] = previous_i_lane[0];
    previous_i[lane][1] = previous_i_lane[1];
    previous_q[lane][0] = previous_q_lane[0];
    previous_q[lane][1] = previous_q_lane[1];
    lane_power[lane] += power;
    lane_tone_re[lane] += tone_re;
    lane_tone_im[lane] += tone_im;
    lane_beats[lane]++;
    if (lane_beats[lane] == BLOCK_BEATS) begin
      add_event(lane, edge_time);
      lane_beats[lane] = 0;
      lane_power[lane] = 0;
      lane_tone_re[lane] = 0;
      lane_tone_im[lane] = 0;
      lane_blocks[lane]++;
      lane_aligned_blocks[lane]++;
    end
  endfunction

  function automatic void drive_lane(int lane, bit on_b);
    logic [255:0] data;
    bit valid;
    real edge_time;
    real amplitude;
    real angle;
    int mode;
    edge_time = on_b ? last_rise_b + period_b : last_rise_a + period_a;
    if (lane_stopping[lane] && lane_beats[lane] == 0) begin
      lane_traffic[lane] = 1'b0;
      lane_stopping[lane] = 1'b0;
    end
    valid = lane_traffic[lane] && !lane_switching[lane]
            && (lane_valid_percent[lane] >= 100 || random_below(100) < lane_valid_percent[lane]);
    mode = (lane_aligned_blocks[lane] < 2 && lane_mode[lane] != EXACT) ? ALIGNED : lane_mode[lane];
    if (!valid) begin
      data = {random_word(), random_word(), random_word(), random_word(),
              random_word(), random_word(), random_word(), random_word()};
    end else if (mode == RANDOM) begin
      data = {random_word(), random_word(), random_word(), random_word(),
              random_word(), random_word(), random_word(), random_word()};
    end else if (mode == FULL_SCALE) begin
      data = full_scale_beat(lane);
    end else if (mode == EXACT) begin
      data = exact_beat(lane);
    end else begin
      if (lane_beats[lane] == 0) begin
        amplitude = 70.0 + real'(random_below(50));
        angle = 3.14159265358979 * stimulus_phase(lane);
        pattern_u[lane] = amplitude * $cos(angle);
        pattern_v[lane] = amplitude * $sin(angle);
      end
      data = aligned_beat(lane);
    end
    smp_data[lane] = data;
    smp_valid[lane] = valid;
    if (valid && !lane_in_reset[lane] && lane_edges[lane] >= 2)
      accept_beat(lane, data, edge_time);
  endfunction

  always @(negedge clk_a) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_on_b[lane])
        drive_lane(lane, 1'b0);
    end
  end

  always @(negedge clk_b) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_on_b[lane])
        drive_lane(lane, 1'b1);
    end
  end

  always @(posedge clk_a) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_on_b[lane] && !lane_in_reset[lane] && lane_edges[lane] < 1000)
        lane_edges[lane]++;
    end
  end

  always @(posedge clk_b) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_on_b[lane] && !lane_in_reset[lane] && lane_edges[lane] < 1000)
        lane_edges[lane]++;
    end
  end

  // Farrow outputs
  task automatic strobe_rose(int lane);
    real now;
    real expected_edge;
    logic [31:0] word;
    now = $realtime;
    strobe_rise[lane] = now;
    if (lane_in_reset[lane] && now > lane_reset_time[lane] + 3.0 * period_b)
      fail($sformatf("lane %0d: frw_strobe while the lane is in reset", lane));
    if (!lane_switching[lane]) begin
      expected_edge = lane_on_b[lane] ? last_rise_b : last_rise_a;
      if (now - expected_edge > 0.002 || now - expected_edge < -0.002)
        fail($sformatf("lane %0d: frw_strobe rose at %0.3f ns, not on a rising edge of clk_%s", lane, now,
                       lane_on_b[lane] ? "b" : "a"));
    end
    #0.05;
    word = frw_word[lane];
    if ($isunknown(word))
      fail($sformatf("lane %0d: frw_word unknown at the strobe", lane));
    if (zero_words && word != 32'd0)
      fail($sformatf("lane %0d: frw_word %08h for a phase common to every lane and block, expected 00000000",
                     lane, word));
    words_seen[lane]++;
    match_word(lane, word, now);
  endtask

  task automatic strobe_fell(int lane);
    real width;
    real period;
    width = $realtime - strobe_rise[lane];
    period = lane_on_b[lane] ? period_b : period_a;
    if (!lane_in_reset[lane] && !lane_switching[lane] && (width > period + 0.002 || width < period - 0.002))
      fail($sformatf("lane %0d: frw_strobe high for %0.3f ns, not one lane cycle", lane, width));
  endtask

  task automatic word_changed(int lane);
    real now;
    now = $realtime;
    word_change[lane] = now;
    #0.02;
    if (strobe_rise[lane] != now && !(frw_word[lane] == '0 && lane_in_reset[lane]) && rst_core_n !== 1'bx
        && $realtime > 60.0)
      fail($sformatf("lane %0d: frw_word changed to %08h without frw_strobe", lane, frw_word[lane]));
  endtask

  for (genvar lane = 0; lane < 8; lane++) begin : monitor
    always @(posedge frw_strobe[lane])
      if ($realtime > 60.0)
        strobe_rose(lane);
    always @(negedge frw_strobe[lane])
      if ($realtime > 60.0)
        strobe_fell(lane);
    always @(frw_word[lane])
      word_changed(lane);
  end

  // Packet streams
  logic [31:0] transmit_data [$];
  bit transmit_header [$];
  logic [31:0] receive_data [$];
  real receive_time [$];
  real accept_time [$];
  bit presenting;
  int gap_percent;
  int out_ready_percent;
  int requests_accepted;
  int requests_complete;
  int responses_done;
  int response_remaining;
  bit response_in_header;
  int core_edges;
  real core_reset_time;
  bit check_third_edge;
  bit previous_stall;
  logic [31:0] previous_out_data;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && core_edges < 1000)
      core_edges++;
  end

  always @(negedge clk_core) begin
    bit ready;
    if (previous_stall && rst_core_n === 1'b1 && $realtime > core_reset_time + 1.5) begin
      if (pkt_out_valid !== 1'b1 || pkt_out_data !== previous_out_data)
        fail("pkt_out_valid or pkt_out_data changed before the word was taken");
    end

    ready = (out_ready_percent >= 100) || (random_below(100) < out_ready_percent);
    pkt_out_ready = ready;
    if (!presenting && transmit_data.size() > 0 && (gap_percent == 0 || random_below(100) >= gap_percent))
      presenting = 1'b1;
    pkt_in_valid = presenting;
    pkt_in_data = presenting ? transmit_data[0] : random_word();
    #0.05;

    // A request that has been taken whole holds the input stream off until its response has
    // been presented, whatever the other side of the stream does meanwhile.
    if (rst_core_n === 1'b1 && requests_complete != responses_done && pkt_in_ready !== 1'b0)
      fail("pkt_in_ready high while a packet is executed or answered");

    // reset and release rules
    if (rst_core_n !== 1'b1 && $realtime > core_reset_time + 1.5) begin
      if (pkt_in_ready !== 1'b0)
        fail("pkt_in_ready high while the core is in reset");
      if (pkt_out_valid !== 1'b0)
        fail("pkt_out_valid high while the core is in reset");
    end
    if (rst_core_n === 1'b1 && core_edges < 2 && pkt_in_ready !== 1'b0)
      fail($sformatf("pkt_in_ready high before the third clk_core edge after reset (edge %0d)", core_edges + 1));
    if (rst_core_n === 1'b1 && core_edges == 2 && check_third_edge) begin
      check_third_edge = 1'b0;
      if (presenting && pkt_in_ready !== 1'b1)
        fail("request word not accepted at the third clk_core edge after reset");
    end

    // output side
    previous_stall = (pkt_out_valid === 1'b1) && !ready;
    previous_out_data = pkt_out_data;
    if (pkt_out_valid === 1'b1 && ready) begin
      if ($isunknown(pkt_out_data))
        fail("pkt_out_data unknown while valid");
      receive_data.push_back(pkt_out_data);
      receive_time.push_back($realtime + period_core / 2.0);
      if (response_in_header) begin
        response_remaining = 0;
        if (pkt_out_data[27:24] == 4'd0 && pkt_out_data[31:28] == OP_READ)
          response_remaining = 1;
        if (pkt_out_data[27:24] == 4'd0 && pkt_out_data[31:28] == OP_HIST)
          response_remaining = 2;
        if (response_remaining == 0)
          responses_done++;
        else
          response_in_header = 1'b0;
      end else begin
        response_remaining--;
        if (response_remaining == 0) begin
          responses_done++;
          response_in_header = 1'b1;
        end
      end
    end

    // input side
    if (presenting && pkt_in_ready === 1'b1) begin
      if (transmit_header[0]) begin
        if (requests_accepted != responses_done)
          fail("request header accepted while the previous packet is still being answered");
        requests_accepted++;
      end
      accept_time.push_back($realtime + period_core / 2.0);
      void'(transmit_data.pop_front());
      void'(transmit_header.pop_front());
      if (transmit_header.size() == 0 || transmit_header[0])
        requests_complete++;
      presenting = 1'b0;
    end
  end

  function automatic void send_request(logic [3:0] opcode, logic [7:0] tag, logic [15:0] address,
                                       logic [31:0] data, bit with_data);
    transmit_data.push_back({opcode, 4'd0, tag, address});
    transmit_header.push_back(1'b1);
    if (with_data) begin
      transmit_data.push_back(data);
      transmit_header.push_back(1'b0);
    end
  endfunction

  // Result of the last response taken
  logic [3:0] response_status;
  logic [31:0] response_first;
  logic [31:0] response_second;
  real response_time;
  real effect_low;

  function automatic int response_length();
    logic [31:0] header;
    if (receive_data.size() == 0)
      return 1;
    header = receive_data[0];
    if (header[27:24] != 4'd0)
      return 1;
    if (header[31:28] == OP_READ)
      return 2;
    if (header[31:28] == OP_HIST)
      return 3;
    return 1;
  endfunction

  function automatic void unpack_response(logic [3:0] opcode, logic [7:0] tag, logic [15:0] address);
    logic [31:0] header;
    header = receive_data.pop_front();
    response_time = receive_time.pop_front();
    if (header[31:28] != opcode || header[23:16] != tag || header[15:0] != address)
      fail($sformatf("response header %08h does not echo opcode %0h tag %02h address %04h", header, opcode,
                     tag, address));
    response_status = header[27:24];
    response_first = '0;
    response_second = '0;
    if (response_status == 4'd0 && (opcode == OP_READ || opcode == OP_HIST)) begin
      response_first = receive_data.pop_front();
      void'(receive_time.pop_front());
    end
    if (response_status == 4'd0 && opcode == OP_HIST) begin
      response_second = receive_data.pop_front();
      void'(receive_time.pop_front());
    end
  endfunction

  // Collects one response; the header must echo the request
  task automatic take_response(logic [3:0] opcode, logic [7:0] tag, logic [15:0] address);
    int waited;
    waited = 0;
    while (receive_data.size() < response_length()) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000)
        fail($sformatf("no response to opcode %0h address %04h", opcode, address));
    end
    unpack_response(opcode, tag, address);
  endtask

  logic [7:0] next_tag;

  task automatic packet(logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
    logic [7:0] tag;
    tag = next_tag;
    next_tag = next_tag + 8'd37;
    accept_time.delete();
    send_request(opcode, tag, address, data, opcode == OP_WRITE);
    take_response(opcode, tag, address);
    effect_low = (accept_time.size() > 0) ? accept_time[accept_time.size() - 1] : response_time;
  endtask

  // Register access with the mirror kept in step
  function automatic void config_changing();
    if ($realtime - config_time > 100.0)
      config_before = config_now;
  endfunction

  function automatic void mirror_write(logic [15:0] address, logic [31:0] value, real low, real high);
    int r;
    int c;
    if (address == LANE_ENABLE) begin
      config_changing();
      config_now.enable = value[7:0];
      config_time = high;
      disturb_time = high;
    end else if (address == CLK_SEL) begin
      clksel_request = value[7:0];
    end else if (address == WINDOW) begin
      window_length = int'(value[8:0]);
      for (int lane = 0; lane < 8; lane++)
        add_clear(lane, low, high);
    end else if (address == COMMIT) begin
      config_changing();
      config_now.dirty = 1'b0;
      config_time = high;
      disturb_time = high;
    end else if (address == START_LO || address == START_HI) begin
      start_before = start_now;
      for (int lane = 0; lane < 8; lane++)
        offset_before[lane] = offset_now[lane];
      if (address == START_LO)
        start_now[31:0] = value;
      else
        start_now[43:32] = value[11:0];
      start_change_time = high;
    end else if (address >= MATRIX && address < MATRIX + 48) begin
      config_changing();
      r = (int'(address) - int'(MATRIX)) / 16;
      c = (int'(address) - int'(MATRIX)) % 16;
      config_now.matrix[16*r + c] = value;
      config_now.dirty = 1'b1;
      config_time = high;
      disturb_time = high;
    end else if (address >= WEIGHT && address < WEIGHT + 8) begin
      config_changing();
      config_now.weight[address - WEIGHT] = value[7:0];
      config_now.dirty = 1'b1;
      config_time = high;
      disturb_time = high;
    end else if (address >= OFFSET && address < OFFSET + 8) begin
      start_before = start_now;
      for (int lane = 0; lane < 8; lane++)
        offset_before[lane] = offset_now[lane];
      offset_now[address - OFFSET] = value;
      start_change_time = high;
    end
  endfunction

  // A write takes effect at the end of the cycle before its response header, about a cycle
  // before response_time
  task automatic write_register(logic [15:0] address, logic [31:0] value);
    real called;
    called = $realtime;
    packet(OP_WRITE, address, value);
    if (response_status != 4'd0)
      fail($sformatf("write of %08h to %04h answered status %0d", value, address, response_status));
    write_lead = response_time - period_core - called;
    mirror_write(address, value, effect_low, response_time);
  endtask

  task automatic read_register(logic [15:0] address);
    packet(OP_READ, address, 32'd0);
    if (response_status != 4'd0)
      fail($sformatf("read of %04h answered status %0d", address, response_status));
  endtask

  function automatic void compare_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    if ((response_first & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, response_first, expected,
                     mask));
  endfunction

  // Fit matrices
  function automatic logic [31:0] fixed24(real value);
    return 32'(longint'($floor(value * 16777216.0 + 0.5)));
  endfunction

  // Least-squares fit of delay, drift per block and skew times weight over N blocks
  function automatic void least_squares(int length, logic [7:0] weights [8], output logic [31:0] matrix [48]);
    real exact [48];
    exact_columns(length, weights, exact);
    for (int e = 0; e < 48; e++)
      matrix[e] = fixed24(exact[e]);
  endfunction

  // The fit as software programs it, with the delay at the newest block. Each column group keeps
  // its running sum within half an LSB, then the rows are trimmed so that a phase common to every
  // lane and block gives delay = phase and drift = skew = 0 wherever the integers allow it.
  function automatic void software_matrix(int length, logic [7:0] weights [8], output logic [31:0] matrix [48]);
    real exact [48];
    real total;
    longint column [16];
    longint placed;
    longint pair_sum;
    longint response;
    longint target;
    longint error;
    longint share;
    longint rest;
    longint step;
    exact_columns(length, weights, exact);
    for (int c = 0; c < 16; c++)
      exact[c] += real'(length - 1) * exact[16 + c];
    pair_sum = longint'(length) * longint'(length - 1) / 2;
    for (int r = 0; r < 3; r++) begin
      for (int half = 0; half < 2; half++) begin
        total = 0.0;
        placed = 0;
        for (int k = 0; k < 8; k++) begin
          total += exact[16*r + 8*half + k] * 16777216.0;
          column[8*half + k] = longint'($floor(total + 0.5)) - placed;
          placed += column[8*half + k];
        end
      end

      target = (r == 0) ? 64'sd16777216 : 64'sd0;
      response = 0;
      for (int k = 0; k < 8; k++)
        response += longint'(length) * column[k] + pair_sum * column[8 + k];
      error = target - response;
      if (error % length != 0 && pair_sum % length != 0) begin
        for (int i = 0; i < 2; i++) begin
          step = (i == 0) ? 1 : -1;
          if ((error - step * pair_sum) % length == 0) begin
            column[15] += step;
            error -= step * pair_sum;
            break;
          end
        end
      end
      share = longint'($floor(real'(error) / real'(length) + 0.5));
      rest = share - 8 * longint'($floor(real'(share) / 8.0));
      share = longint'($floor(real'(share) / 8.0));
      for (int k = 0; k < 8; k++)
        column[k] += share + ((k < rest) ? 1 : 0);
      for (int c = 0; c < 16; c++)
        matrix[16*r + c] = 32'(column[c]);
    end
  endfunction

  function automatic longint constant_response(logic [31:0] matrix [48], int length, int row);
    longint response;
    response = 0;
    for (int k = 0; k < 8; k++)
      response += longint'(length) * longint'($signed(matrix[16*row + k]))
                  + longint'(length) * longint'(length - 1) / 2 * longint'($signed(matrix[16*row + 8 + k]));
    return response;
  endfunction

  function automatic void exact_columns(int length, logic [7:0] weights [8], output real exact [48]);
    real a [3][3];
    real g [3][3];
    real w [8];
    real sum_w;
    real sum_ww;
    real sum_i;
    real sum_ii;
    real det;
    for (int k = 0; k < 8; k++)
      w[k] = real'($signed(weights[k])) / 16.0;
    sum_w = 0.0;
    sum_ww = 0.0;
    for (int k = 0; k < 8; k++) begin
      sum_w += w[k];
      sum_ww += w[k] * w[k];
    end
    sum_i = real'(length) * real'(length - 1) / 2.0;
    sum_ii = real'(length - 1) * real'(length) * real'(2 * length - 1) / 6.0;
    a[0][0] = 8.0 * length;
    a[0][1] = 8.0 * sum_i;
    a[0][2] = length * sum_w;
    a[1][1] = 8.0 * sum_ii;
    a[1][2] = sum_w * sum_i;
    a[2][2] = length * sum_ww;
    if (length == 1)
      a[1][1] = 1.0;
    a[1][0] = a[0][1];
    a[2][0] = a[0][2];
    a[2][1] = a[1][2];
    det = a[0][0] * (a[1][1] * a[2][2] - a[1][2] * a[2][1]) - a[0][1] * (a[1][0] * a[2][2] - a[1][2] * a[2][0])
          + a[0][2] * (a[1][0] * a[2][1] - a[1][1] * a[2][0]);
    g[0][0] = (a[1][1] * a[2][2] - a[1][2] * a[2][1]) / det;
    g[0][1] = (a[0][2] * a[2][1] - a[0][1] * a[2][2]) / det;
    g[0][2] = (a[0][1] * a[1][2] - a[0][2] * a[1][1]) / det;
    g[1][0] = (a[1][2] * a[2][0] - a[1][0] * a[2][2]) / det;
    g[1][1] = (a[0][0] * a[2][2] - a[0][2] * a[2][0]) / det;
    g[1][2] = (a[0][2] * a[1][0] - a[0][0] * a[1][2]) / det;
    g[2][0] = (a[1][0] * a[2][1] - a[1][1] * a[2][0]) / det;
    g[2][1] = (a[0][1] * a[2][0] - a[0][0] * a[2][1]) / det;
    g[2][2] = (a[0][0] * a[1][1] - a[0][1] * a[1][0]) / det;
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 8; k++) begin
        exact[16*r + k] = g[r][0] + g[r][2] * w[k];
        exact[16*r + 8 + k] = (length == 1) ? 0.0 : g[r][1];
      end
    end
  endfunction

  logic [31:0] test_matrix [48];
  logic [7:0] test_weights [8];
  logic [31:0] test_offsets [8];
  phase_t test_start;

  function automatic void random_matrix(bit odd);
    for (int e = 0; e < 48; e++) begin
      test_matrix[e] = {{8{random_word()[31]}}, random_word()[23:0]};
      if (odd)
        test_matrix[e][0] = 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      test_weights[k] = random_word()[7:0];
      if (odd)
        test_weights[k][0] = 1'b1;
    end
  endfunction

  function automatic void default_offsets();
    for (int k = 0; k < 8; k++)
      test_offsets[k] = 32'(k * 2621 - 9000);
    test_start = 44'h0000123_4567;
  endfunction

  // Resets
  function automatic void assert_lane_reset(int lane);
    rst_lane_n[lane] = 1'b0;
    lane_in_reset[lane] = 1'b1;
    lane_reset_time[lane] = $realtime;
    lane_beats[lane] = 0;
    lane_power[lane] = 0;
    lane_tone_re[lane] = 0;
    lane_tone_im[lane] = 0;
    previous_i[lane][0] = 0;
    previous_i[lane][1] = 0;
    previous_q[lane][0] = 0;
    previous_q[lane][1] = 0;
    add_clear(lane, $realtime, NEVER);
  endfunction

  task automatic release_lane_reset(int lane);
    if (lane_on_b[lane])
      @(negedge clk_b);
    else
      @(negedge clk_a);
    #0.1;
    rst_lane_n[lane] = 1'b1;
    lane_in_reset[lane] = 1'b0;
    lane_edges[lane] = 0;
    clear_release[lane] = $realtime;
  endtask

  function automatic void reset_mirror();
    config_changing();
    config_now = '0;
    config_time = $realtime;
    window_length = 256;
    start_before = start_now;
    start_now = '0;
    for (int k = 0; k < 8; k++) begin
      offset_before[k] = offset_now[k];
      offset_now[k] = '0;
    end
    start_change_time = $realtime;
  endfunction

  task automatic release_core_reset(bit first_access);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    core_edges = 0;
    check_third_edge = first_access;
    transmit_data.delete();
    transmit_header.delete();
    receive_data.delete();
    receive_time.delete();
    presenting = 1'b0;
    requests_accepted = 0;
    requests_complete = 0;
    responses_done = 0;
    response_in_header = 1'b1;
    previous_stall = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      clear_release[lane] = $realtime;
      committed[lane].row = 8'd0;
      row_known[lane] = 1'b1;
      results_low[lane] = 0;
      results_high[lane] = 0;
      words_seen[lane] = 0;
      intake_results[lane] = 0;
      intake_rows[lane] = 0;
      intake_blocks[lane] = lane_blocks[lane];
    end
  endtask

  // Waits until every step seen so far has been applied
  task automatic settle(real limit_ns);
    real start;
    bit busy;
    start = $realtime;
    do begin
      #10.0;
      busy = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (commit_count[lane] < step_count[lane])
          busy = 1'b1;
      end
      if ($realtime - start > limit_ns)
        fail("bench: steps still pending");
    end while (busy);
  endtask

  // Quiet register checks
  task automatic check_counters(logic [7:0] lanes);
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane])
        continue;
      read_register(HIST + 16'(lane));
      if (response_first[16:8] != committed[lane].fill)
        fail($sformatf("HIST%0d fill count %0d, expected %0d", lane, response_first[16:8], committed[lane].fill));
      if (row_known[lane] && response_first[7:0] != committed[lane].row)
        fail($sformatf("HIST%0d next row %0d, expected %0d", lane, response_first[7:0], committed[lane].row));
      if (!row_known[lane])
        committed[lane].row = response_first[7:0];
      read_register(WORDS + 16'(lane));
      if (response_first != words_seen[lane])
        fail($sformatf("WORDS%0d reads %0d, %0d strobes seen", lane, response_first, words_seen[lane]));
      read_register(PHASE + 16'(lane));
      if (committed[lane].started && response_first != committed[lane].p[31:0])
        fail($sformatf("PHASE%0d reads %08h, expected %08h", lane, response_first, committed[lane].p[31:0]));
      read_register(RESULTS + 16'(lane));
      if (int'(response_first) < results_low[lane]
          || int'(response_first) > results_high[lane] + step_count[lane] - commit_count[lane])
        fail($sformatf("RESULTS%0d reads %0d, expected %0d to %0d", lane, response_first, results_low[lane],
                       results_high[lane] + step_count[lane] - commit_count[lane]));
    end
  endtask

  task automatic check_status(logic [7:0] applied);
    logic [7:0] full;
    logic [7:0] started;
    bit enabled;
    read_register(STATUS);
    enabled = (config_now.enable != 0) && !config_now.dirty;
    for (int lane = 0; lane < 8; lane++) begin
      full[lane] = committed[lane].full;
      started[lane] = committed[lane].started;
      if (config_now.enable[lane] && !committed[lane].full)
        enabled = 1'b0;
    end
    if (response_first[7:0] != full || response_first[15:8] != applied || response_first[23:16] != started
        || response_first[24] != config_now.dirty || response_first[25] != 1'b0 || response_first[26] != enabled)
      fail($sformatf("STATUS reads %08h, expected full %02h select %02h started %02h dirty %0d words %0d",
                     response_first, full, applied, started, config_now.dirty, enabled));
  endtask

  // Golden vectors of the reference model
  function automatic int open_vectors(string name);
    int handle;
    handle = $fopen({"tests/cases/", name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open tests/cases/%s", name));
    return handle;
  endfunction

  function automatic bit next_line(int handle, output string line);
    int status;
    do begin
      line = "";
      status = $fgets(line, handle);
      if (status == 0)
        return 1'b0;
    end while (line.len() < 2 || line.substr(0, 1) == "//");
    return 1'b1;
  endfunction

  // The model writes round.hex, cordic.hex and lane_block.hex for one TIMING_BITS, named on a
  // header line. At another TIMING_BITS they are read but not compared.
  function automatic bit vectors_for_build(string name);
    int handle;
    int status;
    int bits;
    string line;
    handle = open_vectors(name);
    bits = -1;
    for (int i = 0; i < 4 && bits < 0; i++) begin
      line = "";
      status = $fgets(line, handle);
      if (status != 0 && line.len() > 16 && line.substr(0, 14) == "// TIMING_BITS ")
        void'($sscanf(line.substr(15, line.len() - 1), "%d", bits));
    end
    $fclose(handle);
    if (bits < 0) begin
      fail($sformatf("%s: no TIMING_BITS line in its header", name));
      return 1'b0;
    end
    if (bits != TIMING_BITS)
      $display("golden vectors: %s is for TIMING_BITS %0d, not compared at %0d", name, bits, TIMING_BITS);
    return bits == TIMING_BITS;
  endfunction

  function automatic void check_vectors();
    int handle;
    int cases;
    int fields;
    string line;
    logic [255:0] data;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] e;
    logic [63:0] f;
    logic [63:0] g;
    int previous_i_lane [2];
    int previous_q_lane [2];
    longint power;
    longint tone_re;
    longint tone_im;
    longint sum_pw;
    longint sum_re;
    longint sum_im;
    int beats;
    int blocks;

    blocks = 0;

    // rounding
    if (vectors_for_build("round.hex")) begin
      handle = open_vectors("round.hex");
      cases = 0;
      while (next_line(handle, line)) begin
        fields = $sscanf(line, "%h %h", a, b);
        if (fields != 2)
          fail($sformatf("round.hex: unreadable line '%s'", line));
        if (round_sample(int'($signed(a[7:0]))) != int'($signed(b[TIMING_BITS-1:0])))
          fail($sformatf("round.hex: %02h rounds to %0d, vector %02h", a[7:0], round_sample(int'($signed(a[7:0]))),
                         b[7:0]));
        cases++;
      end
      $fclose(handle);
      if (cases != 256)
        fail($sformatf("round.hex: %0d cases, expected 256", cases));
    end

    // CORDIC
    if (vectors_for_build("cordic.hex")) begin
      handle = open_vectors("cordic.hex");
      cases = 0;
      while (next_line(handle, line)) begin
        fields = $sscanf(line, "%h %h %h", a, b, c);
        if (fields != 3)
          fail($sformatf("cordic.hex: unreadable line '%s'", line));
        if (cordic_angle(a[RESULT_BITS-1:0], b[RESULT_BITS-1:0]) != c[15:0])
          fail($sformatf("cordic.hex: angle of (%06h, %06h) is %04h, vector %04h", a[23:0], b[23:0],
                         cordic_angle(a[RESULT_BITS-1:0], b[RESULT_BITS-1:0]), c[15:0]));
        cases++;
      end
      $fclose(handle);
      if (cases < 100)
        fail($sformatf("cordic.hex: only %0d cases", cases));
    end

    // words
    handle = open_vectors("word.hex");
    cases = 0;
    while (next_line(handle, line)) begin
      fields = $sscanf(line, "%h %h %h %h %h", a, b, c, d, e);
      if (fields != 5)
        fail($sformatf("word.hex: unreadable line '%s'", line));
      if (farrow_word(a[43:0], b[43:0], c[43:0], d[7:0]) != e[31:0])
        fail($sformatf("word.hex: word of %011h %011h %011h %02h is %08h, vector %08h", a[43:0], b[43:0], c[43:0],
                       d[7:0], farrow_word(a[43:0], b[43:0], c[43:0], d[7:0]), e[31:0]));
      cases++;
    end
    $fclose(handle);
    if (cases < 50)
      fail($sformatf("word.hex: only %0d cases", cases));

    // lane blocks
    if (vectors_for_build("lane_block.hex")) begin
      handle = open_vectors("lane_block.hex");
      cases = 0;
      blocks = 0;
      beats = 0;
      sum_pw = 0;
      sum_re = 0;
      sum_im = 0;
      previous_i_lane = '{0, 0};
      previous_q_lane = '{0, 0};
      while (next_line(handle, line)) begin
        fields = $sscanf(line, "%h %h %h %h %h %h %h", a, b, data, c, d, e, f);
        if (fields != 7)
          fail($sformatf("lane_block.hex: unreadable line '%s'", line));
        if (a[0]) begin
          previous_i_lane = '{0, 0};
          previous_q_lane = '{0, 0};
          beats = 0;
          sum_pw = 0;
          sum_re = 0;
          sum_im = 0;
        end
        if (b[0]) begin
          beat_sums(data, previous_i_lane, previous_q_lane, power, tone_re, tone_im);
          sum_pw += power;
          sum_re += tone_re;
          sum_im += tone_im;
          beats++;
        end
        g = {63'd0, beats == BLOCK_BEATS};
        if (g[0] != c[0])
          fail($sformatf("lane_block.hex: line %0d, block end %0d, vector %0d", cases + 1, g[0], c[0]));
        if (beats == BLOCK_BEATS) begin
          if (total_bits(sum_re) != d[RESULT_BITS-1:0] || total_bits(sum_im) != e[RESULT_BITS-1:0]
              || total_bits(sum_pw) != f[RESULT_BITS-1:0])
            fail($sformatf("lane_block.hex: block %0d totals %06h %06h %06h, vector %06h %06h %06h", blocks,
                           total_bits(sum_re), total_bits(sum_im), total_bits(sum_pw), d[23:0], e[23:0], f[23:0]));
          blocks++;
          beats = 0;
          sum_pw = 0;
          sum_re = 0;
          sum_im = 0;
        end
        cases++;
      end
      $fclose(handle);
      if (blocks < 2)
        fail($sformatf("lane_block.hex: only %0d blocks", blocks));
    end
    if (blocks > 0)
      $display("golden vectors: rounding, CORDIC, words and %0d lane blocks agree", blocks);
    else
      $display("golden vectors: words agree");
  endfunction

  // Bench start
  function automatic void seed_random();
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(random_word());
  endfunction

  task automatic initialise();
    seed_random();
    clk_a = 1'b0;
    clk_b = 1'b0;
    clk_core = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_lane_n = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b0;
    smp_valid = '0;
    last_rise_a = 0.0;
    last_rise_b = 0.0;
    last_rise_core = 0.0;
    cycles_a = 0;
    cycles_b = 0;
    presenting = 1'b0;
    hold_clk_b = 1'b0;
    hold_scan_clk = 1'b0;
    gap_percent = 0;
    out_ready_percent = 100;
    requests_accepted = 0;
    requests_complete = 0;
    responses_done = 0;
    response_remaining = 0;
    response_in_header = 1'b1;
    core_edges = 0;
    core_reset_time = 0.0;
    check_third_edge = 1'b0;
    previous_stall = 1'b0;
    previous_out_data = '0;
    next_tag = 8'h11;
    worst_latency = 0.0;
    figure_from = NEVER;
    figure_to = NEVER;
    words_matched = 0;
    history_reads = 0;
    finished = 1'b0;
    latency_lanes = '0;
    latency_from = NEVER;
    latency_to = NEVER;
    worst_checked = 0.0;
    zero_words = 1'b0;
    strict_timing = 1'b0;
    relaxed_search = 1'b0;
    write_lead = 6.0;
    stimulus_base = 0.0;
    stimulus_rate = 0.0;
    stimulus_time0 = 0.0;
    window_length = 256;
    config_now = '0;
    config_before = '0;
    config_time = 0.0;
    start_now = '0;
    start_before = '0;
    start_change_time = -1000.0;
    disturb_time = 0.0;
    clksel_request = '0;
    clksel_applied = '0;
    for (int lane = 0; lane < 8; lane++) begin
      smp_data[lane] = '0;
      lane_on_b[lane] = 1'b0;
      lane_switching[lane] = 1'b0;
      lane_traffic[lane] = 1'b0;
      lane_in_reset[lane] = 1'b1;
      lane_reset_time[lane] = 0.0;
      lane_edges[lane] = 0;
      lane_mode[lane] = ALIGNED;
      lane_valid_percent[lane] = 100;
      lane_beats[lane] = 0;
      lane_blocks[lane] = 0;
      lane_aligned_blocks[lane] = 0;
      lane_power[lane] = 0;
      lane_tone_re[lane] = 0;
      lane_tone_im[lane] = 0;
      previous_i[lane][0] = 0;
      previous_i[lane][1] = 0;
      previous_q[lane][0] = 0;
      previous_q[lane][1] = 0;
      pattern_u[lane] = 0.0;
      pattern_v[lane] = 0.0;
      lane_drop_next[lane] = 1'b0;
      lane_stopping[lane] = 1'b0;
      stimulus_offset[lane] = 0.0;
      step_count[lane] = 0;
      commit_count[lane] = 0;
      clear_start[lane] = 0.0;
      clear_release[lane] = NEVER;
      committed[lane] = '0;
      row_known[lane] = 1'b1;
      full_since[lane] = NEVER;
      results_low[lane] = 0;
      results_high[lane] = 0;
      words_seen[lane] = 0;
      offset_now[lane] = '0;
      offset_before[lane] = '0;
      figure_words[lane] = 0;
      last_latency[lane] = 0.0;
      figure_first[lane] = 0.0;
      figure_last[lane] = 0.0;
      strobe_rise[lane] = -1.0;
      word_change[lane] = -1.0;
      intake_results[lane] = 0;
      intake_rows[lane] = 0;
      intake_blocks[lane] = 0;
      stagger_offset[lane] = 0.0;
      for (int row = 0; row < 256; row++) begin
        history[lane][row] = '0;
        history_known[lane][row] = 1'b0;
      end
    end
  endtask

  // Power-up: every reset asserted, then released with lanes on clk_a
  task automatic power_up();
    #40.0;
    for (int lane = 0; lane < 8; lane++) begin
      rst_lane_n[lane] = 1'b1;
      lane_in_reset[lane] = 1'b0;
      lane_edges[lane] = 0;
      clear_release[lane] = $realtime;
    end
    release_core_reset(1'b0);
    #20.0;
  endtask

  // Every reset asserted and the bench's settings back to their start, for the next plan of a
  // run. Both resets together return every lane to clk_a. The SRAMs keep their rows, and so does
  // the bench's copy of them.
  task automatic restart();
    for (int lane = 0; lane < 8; lane++) begin
      lane_traffic[lane] = 1'b0;
      lane_stopping[lane] = 1'b0;
      lane_switching[lane] = 1'b0;
    end
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    core_edges = 0;
    reset_mirror();
    for (int lane = 0; lane < 8; lane++) begin
      assert_lane_reset(lane);
      lane_on_b[lane] = 1'b0;
      lane_drop_next[lane] = 1'b0;
      lane_mode[lane] = ALIGNED;
      lane_valid_percent[lane] = 100;
      stimulus_offset[lane] = 0.0;
      stagger_offset[lane] = 0.0;
    end
    clksel_request = '0;
    clksel_applied = '0;
    hold_clk_b = 1'b0;
    hold_scan_clk = 1'b0;
    out_ready_percent = 100;
    gap_percent = 0;
    stimulus_base = 0.0;
    stimulus_rate = 0.0;
    figure_from = NEVER;
    figure_to = NEVER;
    latency_lanes = '0;
    latency_from = NEVER;
    latency_to = NEVER;
    worst_checked = 0.0;
    zero_words = 1'b0;
    strict_timing = 1'b0;
    words_matched = 0;
    history_reads = 0;
    seed_random();
  endtask

  function automatic void start_traffic(logic [7:0] lanes, int mode);
    bit running;
    running = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      running |= lane_traffic[lane];
    if (!running)
      stimulus_time0 = $realtime;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        lane_mode[lane] = mode;
        lane_aligned_blocks[lane] = 0;
        lane_traffic[lane] = 1'b1;
        lane_stopping[lane] = 1'b0;
      end
    end
  endfunction

  // Clock select
  task automatic wait_applied(logic [7:0] expected);
    real start;
    start = $realtime;
    do begin
      read_register(STATUS);
      if ($realtime - start > 200.0)
        fail($sformatf("applied clock select %02h, expected %02h", response_first[15:8], expected));
    end while (response_first[15:8] != expected);
    clksel_applied = expected;
  endtask

  // Moves lanes to other clocks, with their beats held off over the switch
  task automatic switch_lanes(logic [7:0] request);
    logic [7:0] moving;
    real low;
    moving = request ^ clksel_applied;
    for (int lane = 0; lane < 8; lane++) begin
      if (moving[lane])
        lane_switching[lane] = 1'b1;
    end
    #20.0;
    low = $realtime;
    write_register(CLK_SEL, {24'd0, request});
    wait_applied(request);
    for (int lane = 0; lane < 8; lane++) begin
      if (moving[lane]) begin
        add_clear(lane, low, $realtime);
        lane_drop_next[lane] = 1'b1;
      end
    end
    #30.0;
    for (int lane = 0; lane < 8; lane++) begin
      if (moving[lane]) begin
        lane_on_b[lane] = request[lane];
        lane_switching[lane] = 1'b0;
      end
    end
  endtask

  // The moving lanes stop at a block boundary and the select is written as that block ends. Its
  // result then arrives inside the clear (at least six lane cycles and the synchronizer after the
  // last beat), so it is dropped by the clear and the next result is still the one dropped.
  task automatic switch_after_block(logic [7:0] request);
    logic [7:0] moving;
    int first;
    int target;
    int s;
    real low;
    moving = request ^ clksel_applied;
    first = -1;
    for (int lane = 7; lane >= 0; lane--) begin
      if (moving[lane]) begin
        first = lane;
        lane_stopping[lane] = 1'b1;
      end
    end
    if (first < 0)
      fail("bench: no lane to move");
    target = step_count[first];
    while (step_count[first] == target)
      #0.2;
    for (int lane = 0; lane < 8; lane++) begin
      if (moving[lane]) begin
        lane_switching[lane] = 1'b1;
        if (lane_beats[lane] != 0)
          fail($sformatf("bench: lane %0d did not end a block with lane %0d", lane, first));
      end
    end
    low = $realtime;
    write_register(CLK_SEL, {24'd0, request});
    wait_applied(request);
    for (int lane = 0; lane < 8; lane++) begin
      if (moving[lane]) begin
        s = step_count[lane] - 1;
        add_clear(lane, low, $realtime);
        if (s >= commit_count[lane] && step_time[lane][s] > low - period_a)
          step_status[lane][s] = DROPPED;
        lane_drop_next[lane] = 1'b1;
      end
    end
    #30.0;
    for (int lane = 0; lane < 8; lane++) begin
      if (moving[lane]) begin
        lane_on_b[lane] = request[lane];
        lane_switching[lane] = 1'b0;
      end
    end
  endtask

  // S1: every lane on the same whole-symbol count, once the offsets are taken out
  task automatic check_one_count();
    logic [31:0] phase [8];
    logic [31:0] spread;
    for (int lane = 0; lane < 8; lane++) begin
      read_register(PHASE + 16'(lane));
      phase[lane] = response_first - offset_now[lane];
    end
    for (int lane = 1; lane < 8; lane++) begin
      spread = phase[lane] - phase[0];
      if ($signed(spread) > 32'sd8192 || $signed(spread) < -32'sd8192)
        fail($sformatf("lane %0d placed at %08h less its offset, lane 0 at %08h: not on one symbol count", lane,
                       phase[lane], phase[0]));
    end
  endtask

  // Two writes four cycles apart: lane 6 goes to clk_b and straight back
  task automatic quick_select();
    real first_effect;
    bit went_high;
    lane_switching[6] = 1'b1;
    #20.0;
    accept_time.delete();
    send_request(OP_WRITE, 8'h61, CLK_SEL, {24'd0, clksel_applied | 8'h40}, 1'b1);
    send_request(OP_WRITE, 8'h62, CLK_SEL, {24'd0, clksel_applied}, 1'b1);
    take_response(OP_WRITE, 8'h61, CLK_SEL);
    first_effect = accept_time[1];
    take_response(OP_WRITE, 8'h62, CLK_SEL);
    went_high = 1'b0;
    do begin
      read_register(STATUS);
      if (response_first[14])
        went_high = 1'b1;
      if ($realtime - first_effect > 300.0)
        fail("lane 6 select did not return to clk_a");
    end while (response_first[14] || !went_high && $realtime - first_effect < 40.0);
    if (!went_high)
      fail("the first of two quick CLK_SEL writes was never applied");
    if ($realtime - first_effect < 16.0 * period_core)
      fail($sformatf("lane 6 select changed back %0.1f ns after the first write", $realtime - first_effect));
    add_clear(6, first_effect, $realtime);
    lane_drop_next[6] = 1'b1;
    #30.0;
    lane_switching[6] = 1'b0;
  endtask

  // History rows read back against the applied entries
  task automatic check_history_row(int lane, logic [7:0] row);
    packet(OP_HIST, {5'd0, 3'(lane), row}, 32'd0);
    judge_history(lane, row);
  endtask

  function automatic void judge_history(int lane, logic [7:0] row);
    bit known;
    bit matched;
    logic [63:0] entry;
    if (response_status != 4'd0)
      fail($sformatf("HIST_READ of lane %0d row %0d answered status %0d", lane, row, response_status));
    entry = {response_second, response_first};
    compute_trajectories();
    known = history_known[lane][row] && row_known[lane];
    matched = known && entry == history[lane][row];
    for (int j = 1; j <= step_count[lane] - commit_count[lane]; j++) begin
      if (trajectory_write[lane][j] && trajectory_row[lane][j] == row) begin
        known = 1'b1;
        if (entry == trajectory_entry[lane][j])
          matched = 1'b1;
      end
    end
    if (known && !matched)
      fail($sformatf("HIST_READ lane %0d row %0d returned %016h, expected %016h", lane, row, entry,
                     history[lane][row]));
    if (known)
      history_reads++;
  endfunction

  // A history read with a second request queued right behind it, so the second header waits at
  // the input through the read's execution and answer. With a stall the response is held for 40
  // cycles once its header is presented.
  task automatic history_pair(int lane, int variant);
    logic [7:0] row;
    logic [7:0] other_row;
    int other;
    int ready_percent;
    row = committed[lane].row - 8'd1;
    other = (lane + 3) % 8;
    other_row = committed[other].row - 8'd2;
    accept_time.delete();
    send_request(OP_HIST, 8'h90, {5'd0, 3'(lane), row}, 32'd0, 1'b0);
    case (variant)
      0: send_request(OP_READ, 8'h91, ID, 32'd0, 1'b0);
      1: send_request(OP_HIST, 8'h92, {5'd0, 3'(other), other_row}, 32'd0, 1'b0);
      default: begin
        ready_percent = out_ready_percent;
        out_ready_percent = 0;
        send_request(OP_WRITE, 8'h93, LANE_ENABLE, {24'd0, config_now.enable}, 1'b1);
      end
    endcase
    if (variant >= 2) begin
      while (pkt_out_valid !== 1'b1)
        @(posedge clk_core);
      #(40.0 * period_core);
      if (transmit_data.size() != 2)
        fail("a request was accepted while a history read's response was stalled");
      out_ready_percent = ready_percent;
    end
    take_response(OP_HIST, 8'h90, {5'd0, 3'(lane), row});
    judge_history(lane, row);
    case (variant)
      0: begin
        take_response(OP_READ, 8'h91, ID);
        if (response_status != 4'd0 || response_first != 32'h5446_4531)
          fail($sformatf("READ of ID behind a history read answered status %0d data %08h", response_status,
                         response_first));
      end
      1: begin
        take_response(OP_HIST, 8'h92, {5'd0, 3'(other), other_row});
        judge_history(other, other_row);
      end
      default: begin
        take_response(OP_WRITE, 8'h93, LANE_ENABLE);
        if (response_status != 4'd0)
          fail($sformatf("WRITE behind a history read answered status %0d", response_status));
      end
    endcase
  endtask

  // A history read in the first cycle that the core accepts after its reset. The SRAM is not
  // reset, so the row holds the entry written before the reset.
  task automatic first_history(int lane, int back);
    logic [7:0] row;
    row = committed[lane].row - 8'(back);
    release_core_reset(1'b1);
    send_request(OP_HIST, 8'h5b, {5'd0, 3'(lane), row}, 32'd0, 1'b0);
    take_response(OP_HIST, 8'h5b, {5'd0, 3'(lane), row});
    if (!history_known[lane][row])
      fail($sformatf("bench: lane %0d row %0d not known before the core reset", lane, row));
    judge_history(lane, row);
  endtask

  int history_reads;

  // Results taken against history rows written, since the last check or core reset. Run it with
  // no step pending, so that every result seen has been applied or dropped.
  task automatic check_intake(logic [7:0] lanes);
    int results;
    int rows;
    int blocks;
    logic [31:0] count;
    string line;
    line = "";
    for (int lane = 0; lane < 8; lane++) begin
      read_register(RESULTS + 16'(lane));
      count = response_first;
      read_register(HIST + 16'(lane));
      results = int'(count) - intake_results[lane];
      rows = (int'(response_first[7:0]) - intake_rows[lane] + 256) % 256;
      blocks = lane_blocks[lane] - intake_blocks[lane];
      intake_results[lane] = int'(count);
      intake_rows[lane] = int'(response_first[7:0]);
      intake_blocks[lane] = lane_blocks[lane];
      if (!lanes[lane])
        continue;
      if (results != blocks)
        fail($sformatf("lane %0d: RESULTS%0d rose by %0d over %0d blocks", lane, lane, results, blocks));
      if (rows != results % 256)
        fail($sformatf("lane %0d: RESULTS%0d rose by %0d while HIST%0d bits 7:0 moved by %0d", lane, lane, results,
                       lane, rows));
      line = {line, $sformatf(" %0d", results)};
    end
    $display("%0.3f ns: results applied on lanes %02h:%s", $realtime, lanes, line);
  endtask

  // COMMITs at a fixed spacing, the first placed against a block end of lane 0. A dirty train
  // writes WEIGHT7 again before each COMMIT, so that every COMMIT follows a matrix write.
  task automatic commit_train(int count, real spacing, bit dirty, real offset);
    int target;
    real done;
    real first;
    real call;
    real effect [$];
    string line;
    target = step_count[0];
    while (step_count[0] == target)
      #0.2;
    done = step_time[0][step_count[0] - 1];
    first = done + offset - write_lead;
    while (first < $realtime + (dirty ? 2.0 * write_lead + 2.0 : 0.5))
      first += BLOCK_BEATS * period_a;
    for (int i = 0; i < count; i++) begin
      call = first + spacing * i;
      if (dirty) begin
        if (call - write_lead - 2.0 > $realtime)
          #(call - write_lead - 2.0 - $realtime);
        write_register(WEIGHT + 7, {24'd0, config_now.weight[7]});
      end
      if (call < $realtime)
        fail("bench: COMMIT train spacing too short for its writes");
      #(call - $realtime);
      write_register(COMMIT, 1);
      effect.push_back(response_time - period_core);
    end
    line = "";
    foreach (effect[i])
      line = {line, $sformatf(" %0.1f", effect[i] - (first + write_lead - offset))};
    $display("%0.3f ns: %0s COMMITs at%s ns from a block end of every lane", $realtime, dirty ? "dirty" : "clean",
             line);
  endtask

  // Lane resets of the minimum length, or select changes, at a fixed period
  task automatic clear_storm(int lane, int count, bit select, real period);
    real start;
    logic [7:0] request;
    start = $realtime;
    request = clksel_applied;
    for (int i = 0; i < count; i++) begin
      if (start + period * i > $realtime)
        #(start + period * i - $realtime);
      if (!select) begin
        assert_lane_reset(lane);
        #(16.0 * period_b + 0.1);
        release_lane_reset(lane);
      end else begin
        request[lane] = !request[lane];
        write_register(CLK_SEL, {24'd0, request});
        add_clear(lane, effect_low, response_time + 2.0 * period_core);
        lane_drop_next[lane] = 1'b1;
      end
    end
    if (select) begin
      wait_applied(request);
      lane_on_b[lane] = request[lane];
    end
  endtask

  // A clear of one lane placed against a block end of lane 0, by a select change or by a lane
  // reset of the minimum length. STATUS is read with two requests always queued, about every
  // six core cycles, until the lane's window is full again. Only reads that show the new select
  // are judged, and a word that the other lanes' results built before the clear reaches the
  // pins within 20 ns of its start.
  task automatic clear_refill(int lane, bit reset, real offset);
    int target;
    int clear_step;
    int counted;
    int sent;
    int taken;
    real done;
    real call;
    real start;
    real switched;
    real sampled;
    real refill;
    logic [7:0] request;
    logic [31:0] status;
    bit applied;
    bit refilled;

    target = step_count[0];
    while (step_count[0] == target)
      #0.2;
    done = step_time[0][step_count[0] - 1];
    call = done + offset - (reset ? 0.0 : write_lead);
    while (call < $realtime + 0.5)
      call += BLOCK_BEATS * period_a;
    request = clksel_applied;
    if (!reset)
      lane_switching[lane] = 1'b1;
    #(call - $realtime);

    if (reset) begin
      start = $realtime;
      assert_lane_reset(lane);
      fork
        begin
          #(16.0 * period_b + 0.1);
          release_lane_reset(lane);
        end
      join_none
    end else begin
      request[lane] = !request[lane];
      write_register(CLK_SEL, {24'd0, request});
      start = response_time;
      add_clear(lane, effect_low, response_time + 2.0 * period_core);
      lane_drop_next[lane] = 1'b1;
    end
    clear_step = step_count[lane] - 1;

    accept_time.delete();
    sent = 0;
    taken = 0;
    applied = reset;
    switched = start;
    refill = NEVER;
    refilled = 1'b0;
    while (!refilled) begin
      while (sent - taken < 2) begin
        send_request(OP_READ, 8'(sent), STATUS, 32'd0, 1'b0);
        sent++;
      end
      take_response(OP_READ, 8'(taken), STATUS);
      taken++;
      if (response_status != 4'd0)
        fail($sformatf("read of STATUS answered status %0d", response_status));
      // a READ returns the register as it stood two cycles after its header was taken
      sampled = accept_time.pop_front() + 2.0 * period_core;
      status = response_first;

      // the clear has started once the new select shows
      if (!applied && status[8 + lane] == request[lane]) begin
        applied = 1'b1;
        switched = $realtime;
        clksel_applied = request;
      end
      if (!applied && $realtime > start + 200.0)
        fail($sformatf("applied clock select %02h, expected %02h", status[15:8], request));
      if (!reset && applied && lane_switching[lane] && $realtime > switched + 30.0) begin
        lane_on_b[lane] = request[lane];
        lane_switching[lane] = 1'b0;
      end

      // the lane is full again at the earliest when its N-th result after the clear has completed
      if (refill >= NEVER) begin
        counted = 0;
        for (int s = clear_step + 1; s < step_count[lane] && refill >= NEVER; s++) begin
          if (step_status[lane][s] != DROPPED)
            counted++;
          if (counted == window_length)
            refill = step_time[lane][s];
        end
      end

      if (applied && sampled > start + 2.0 * period_core && sampled < refill && (status[lane] || status[26]))
        fail($sformatf("STATUS reads %08h %0.1f ns after lane %0d's clear started, before its window can refill",
                       status, sampled - start, lane));
      for (int l = 0; l < 8; l++) begin
        if (l != lane && config_now.enable[l] && strobe_rise[l] > start + 20.0 && strobe_rise[l] < refill)
          fail($sformatf("lane %0d: frw_strobe %0.1f ns after lane %0d's clear started, before its window can refill",
                         l, strobe_rise[l] - start, lane));
      end
      if (sampled > refill && status[lane])
        refilled = 1'b1;
      if ($realtime > start + 4000.0)
        fail($sformatf("lane %0d: window not full again %0.0f ns after its clear", lane, $realtime - start));
    end
    while (taken < sent) begin
      take_response(OP_READ, 8'(taken), STATUS);
      taken++;
    end
    $display("%0.3f ns: lane %0d %0s at %0.1f ns from a block end of lane 0, full again after %0.1f ns, %0d reads",
             $realtime, lane, reset ? "reset" : "select change", start - done, sampled - start, sent);
  endtask

  // Lanes stop at their block ends and restart at their offsets from the next block end of lane 0
  task automatic stagger(logic [7:0] lanes);
    int target;
    bit waiting;
    real done;
    real next;
    logic [7:0] started;
    string line;
    for (int lane = 1; lane < 8; lane++)
      lane_stopping[lane] = lanes[lane] && lane_traffic[lane];
    do begin
      #1.0;
      waiting = 1'b0;
      for (int lane = 1; lane < 8; lane++)
        waiting |= lanes[lane] && lane_traffic[lane];
    end while (waiting);
    target = step_count[0];
    while (step_count[0] == target)
      #0.2;
    done = step_time[0][step_count[0] - 1];
    line = "";
    for (int lane = 1; lane < 8; lane++) begin
      if (lanes[lane])
        line = {line, $sformatf(" %0d:%0.1f", lane, stagger_offset[lane])};
    end
    $display("%0.3f ns: blocks end after lane 0's by (lane:ns)%s", $realtime, line);
    started = ~lanes | 8'h01;
    while (started != 8'hff) begin
      next = NEVER;
      for (int lane = 1; lane < 8; lane++) begin
        if (!started[lane] && done + stagger_offset[lane] < next)
          next = done + stagger_offset[lane];
      end
      if (next > $realtime)
        #(next - $realtime);
      for (int lane = 1; lane < 8; lane++) begin
        if (!started[lane] && done + stagger_offset[lane] <= $realtime + 0.01) begin
          lane_traffic[lane] = 1'b1;
          started[lane] = 1'b1;
        end
      end
    end
  endtask

  task automatic wait_words(logic [7:0] lanes, int count, real limit);
    int target [8];
    bit waiting;
    real start;
    start = $realtime;
    for (int lane = 0; lane < 8; lane++)
      target[lane] = words_seen[lane] + count;
    do begin
      #10.0;
      waiting = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[lane] && words_seen[lane] < target[lane]) begin
          waiting = 1'b1;
          if ($realtime - start > limit)
            fail($sformatf("lane %0d: %0d of %0d words in %0.0f ns", lane, count - target[lane] + words_seen[lane],
                           count, limit));
        end
      end
    end while (waiting);
  endtask

  // Commands of a run, executed in order by one process
  localparam int POWER_UP = 0;
  localparam int WRITE = 1;
  localparam int EXPECT = 2;
  localparam int EXPECT_STATUS = 3;
  localparam int TRAFFIC = 4;
  localparam int QUIET = 5;
  localparam int STIMULUS = 6;
  localparam int WAIT_BLOCKS = 7;
  localparam int AFTER_BLOCK = 8;
  localparam int DELAY = 9;
  localparam int SWITCH = 10;
  localparam int QUICK_SELECT = 11;
  localparam int LANE_RESET = 12;
  localparam int LANE_RELEASE = 13;
  localparam int CORE_RESET = 14;
  localparam int CORE_RELEASE = 15;
  localparam int FIRST_ACCESS = 16;
  localparam int FRW_ZERO = 17;
  localparam int SETTLE = 18;
  localparam int CHECK_STATUS = 19;
  localparam int CHECK_COUNTERS = 20;
  localparam int HISTORY_RECENT = 21;
  localparam int HISTORY_ROW = 22;
  localparam int HISTORY_COUNT = 23;
  localparam int REPHASE = 24;
  localparam int VICTIM = 25;
  localparam int LANE_FLAGS = 26;
  localparam int HOLD_CLOCKS = 27;
  localparam int FLOW = 28;
  localparam int UNKNOWN_OP = 29;
  localparam int RESERVED_READ = 30;
  localparam int STALL_PAIR = 31;
  localparam int FIGURE_WINDOW = 32;
  localparam int FIGURES = 33;
  localparam int FINISH = 34;
  localparam int WAIT_APPLIED = 35;
  localparam int SWITCH_AFTER_BLOCK = 36;
  localparam int ONE_COUNT = 37;
  localparam int HISTORY_PAIR = 38;
  localparam int FIRST_HISTORY = 39;
  localparam int CHECK_INTAKE = 40;
  localparam int COMMIT_TRAIN = 41;
  localparam int CLEAR_STORM = 42;
  localparam int STAGGER_OFFSET = 43;
  localparam int STAGGER = 44;
  localparam int WAIT_WORDS = 45;
  localparam int LATENCY_CHECK = 46;
  localparam int ZERO_WORDS = 47;
  localparam int CLEAR_REFILL = 48;

  int command_kind [$];
  longint command_a [$];
  longint command_b [$];
  longint command_c [$];
  real command_time [$];

  function automatic void push(int kind, longint a = 0, longint b = 0, longint c = 0, real value = 0.0);
    command_kind.push_back(kind);
    command_a.push_back(a);
    command_b.push_back(b);
    command_c.push_back(c);
    command_time.push_back(value);
  endfunction

  bit finished;

  task automatic run_commands();
    int kind;
    longint a;
    longint b;
    longint c;
    real value;
    real done;
    int target;
    while (command_kind.size() > 0 && !finished) begin
      kind = command_kind.pop_front();
      a = command_a.pop_front();
      b = command_b.pop_front();
      c = command_c.pop_front();
      value = command_time.pop_front();
      case (kind)
        POWER_UP: power_up();
        WRITE: write_register(16'(a), 32'(b));
        EXPECT: begin
          read_register(16'(a));
          compare_register(16'(a), 32'(b), 32'(c));
        end
        EXPECT_STATUS: begin
          packet(4'(a), b[15:0], b[47:16]);
          if (response_status != 4'(c))
            fail($sformatf("opcode %0h address %04h answered status %0d, expected %0d", a, b[15:0], response_status,
                           c));
        end
        TRAFFIC: start_traffic(8'(a), int'(b));
        QUIET: begin
          for (int lane = 0; lane < 8; lane++)
            lane_stopping[lane] = a[lane] && lane_traffic[lane];
          do begin
            #10.0;
            target = 0;
            for (int lane = 0; lane < 8; lane++)
              target += (a[lane] && lane_traffic[lane]) ? 1 : 0;
          end while (target != 0);
        end
        STIMULUS: begin
          if (a < 8)
            stimulus_offset[a] = value;
          else if (a == 8)
            stimulus_base = value;
          else
            stimulus_rate = value;
        end
        WAIT_BLOCKS: begin
          target = lane_blocks[a] + int'(b);
          while (lane_blocks[a] < target)
            #10.0;
        end
        AFTER_BLOCK: begin
          target = step_count[a];
          while (step_count[a] == target)
            #1.0;
          done = step_time[a][step_count[a] - 1];
          done = (b == 0) ? done + value : done + last_latency[a] - value;
          if (done > $realtime)
            #(done - $realtime);
        end
        DELAY: #(value);
        SWITCH: switch_lanes(8'(a));
        QUICK_SELECT: quick_select();
        LANE_RESET: begin
          assert_lane_reset(int'(a));
          if (b != 0)
            lane_traffic[a] = 1'b0;
        end
        LANE_RELEASE: begin
          if (b == 0)
            release_lane_reset(int'(a));
          else begin
            // b = 2: one clk_core cycle after the core's own release, at the same phase
            if (b == 2) begin
              @(negedge clk_core);
              #0.1;
            end
            rst_lane_n[a] = 1'b1;
            lane_in_reset[a] = 1'b0;
            lane_edges[a] = 0;
            clear_release[a] = $realtime;
          end
        end
        CORE_RESET: begin
          if (a == 0) begin
            @(negedge clk_core);
            #0.1;
          end
          rst_core_n = 1'b0;
          core_reset_time = $realtime;
          core_edges = 0;
          for (int lane = 0; lane < 8; lane++)
            add_clear(lane, $realtime, NEVER);
          reset_mirror();
        end
        CORE_RELEASE: release_core_reset(1'b0);
        FIRST_ACCESS: begin
          release_core_reset(1'b1);
          send_request(OP_READ, 8'h5a, CLK_SEL, 32'd0, 1'b0);
          take_response(OP_READ, 8'h5a, CLK_SEL);
          if (response_status != 4'd0 || response_first != 32'(a))
            fail($sformatf("CLK_SEL reads %08h after a core reset alone, expected %08h", response_first, a));
        end
        FRW_ZERO: begin
          if (frw_word[a] !== 32'd0 || frw_strobe[a] !== 1'b0)
            fail($sformatf("lane %0d Farrow outputs %08h/%0d after its reset", a, frw_word[a], frw_strobe[a]));
        end
        SETTLE: settle(2000.0);
        CHECK_STATUS: check_status(8'(a));
        CHECK_COUNTERS: check_counters(8'(a));
        HISTORY_RECENT: begin
          for (int lane = 0; lane < 8; lane++) begin
            if (a[lane]) begin
              for (int r = 1; r <= b; r++)
                check_history_row(lane, committed[lane].row - 8'(r));
            end
          end
        end
        HISTORY_ROW: check_history_row(int'(a), 8'(b));
        HISTORY_COUNT: begin
          if (history_reads < a)
            fail($sformatf("only %0d history rows compared", history_reads));
          $display("%s: %0d history rows compared", plan_name, history_reads);
        end
        REPHASE: begin
          lane_traffic[a] = 1'b0;
          target = step_count[0];
          while (step_count[0] == target)
            #1.0;
          done = step_time[0][step_count[0] - 1] + value;
          if (done > $realtime)
            #(done - $realtime);
          lane_traffic[a] = 1'b1;
          lane_aligned_blocks[a] = 0;
        end
        VICTIM: begin
          target = words_seen[a] + int'(b);
          while (words_seen[a] < target)
            #10.0;
        end
        LANE_FLAGS: begin
          lane_switching[a] = b[0];
          lane_on_b[a] = b[1];
          lane_drop_next[a] = b[2];
        end
        HOLD_CLOCKS: begin
          hold_clk_b = 1'b1;
          hold_scan_clk = 1'b1;
        end
        FLOW: begin
          out_ready_percent = int'(a);
          gap_percent = int'(b);
        end
        UNKNOWN_OP: begin
          send_request(4'(a), 8'(a), 16'h0001, 32'd0, 1'b0);
          send_request(OP_READ, 8'h80, ID, 32'd0, 1'b0);
          take_response(4'(a), 8'(a), 16'h0001);
          if (response_status != 4'd1)
            fail($sformatf("opcode %0h answered status %0d, expected 1", a, response_status));
          take_response(OP_READ, 8'h80, ID);
          if (response_status != 4'd0 || response_first != 32'h5446_4531)
            fail("the word after an unknown opcode was not taken as a header");
        end
        RESERVED_READ: begin
          transmit_data.push_back({OP_READ, 4'hf, 8'h33, LANE_ENABLE});
          transmit_header.push_back(1'b1);
          take_response(OP_READ, 8'h33, LANE_ENABLE);
          if (response_status != 4'd0 || response_first != 32'(a))
            fail($sformatf("READ with reserved bits set answered status %0d data %08h", response_status,
                           response_first));
        end
        STALL_PAIR: begin
          out_ready_percent = 0;
          send_request(OP_READ, 8'hc1, ID, 32'd0, 1'b0);
          send_request(OP_READ, 8'hc2, WINDOW, 32'd0, 1'b0);
          #(40.0 * period_core);
          if (transmit_data.size() != 1)
            fail("a second request was accepted while the first response was stalled");
          out_ready_percent = int'(a);
          take_response(OP_READ, 8'hc1, ID);
          take_response(OP_READ, 8'hc2, WINDOW);
          if (response_first != 32'(b))
            fail("second of two queued reads returned the wrong value");
        end
        FIGURE_WINDOW: begin
          if (a == 0)
            figure_from = $realtime;
          else
            figure_to = $realtime;
        end
        FIGURES: report_figures(a != 0);
        WAIT_APPLIED: wait_applied(8'(a));
        SWITCH_AFTER_BLOCK: switch_after_block(8'(a));
        ONE_COUNT: check_one_count();
        HISTORY_PAIR: history_pair(int'(a), int'(b));
        FIRST_HISTORY: first_history(int'(a), int'(b));
        CHECK_INTAKE: check_intake(8'(a));
        COMMIT_TRAIN: commit_train(int'(a), real'(b) / 1000.0, c[0], value);
        CLEAR_STORM: clear_storm(int'(a), int'(b), c[0], value);
        STAGGER_OFFSET: stagger_offset[a] = value;
        STAGGER: stagger(8'(a));
        WAIT_WORDS: wait_words(8'(a), int'(b), value);
        LATENCY_CHECK: begin
          if (a != 0) begin
            latency_lanes = 8'(a);
            latency_from = $realtime;
            latency_to = NEVER;
          end else begin
            latency_to = $realtime;
            $display("%s: worst word latency %0.3f ns on the lanes checked", plan_name, worst_checked);
          end
        end
        ZERO_WORDS: zero_words = a[0];
        CLEAR_REFILL: clear_refill(int'(a), b[0], value);
        FINISH: begin
          settle(2000.0);
          $display("%s: %0d words checked", plan_name, words_matched);
          if (words_matched == 0)
            fail("no word was checked");
          if (plan_queue.size() > 0) begin
            restart();
            plan_name = plan_queue.pop_front();
            build_plan(plan_name);
          end else begin
            $display("BENCH PASS");
            finished = 1'b1;
            $finish;
          end
        end
        default: fail($sformatf("bench: command %0d", kind));
      endcase
    end
    if (!finished)
      fail("bench: run ended without a verdict");
  endtask

  function automatic void report_figures(bit on_b);
    real cycles;
    real block_cycles;
    real period;
    period = on_b ? period_b : period_a;
    block_cycles = 0.0;
    for (int lane = 0; lane < 8; lane++) begin
      if (figure_words[lane] < 4)
        fail($sformatf("lane %0d: only %0d words in the sustained window", lane, figure_words[lane]));
      cycles = (figure_last[lane] - figure_first[lane]) / period;
      if (cycles / real'(figure_words[lane] - 1) > block_cycles)
        block_cycles = cycles / real'(figure_words[lane] - 1);
    end
    if (!on_b) begin
      $display("FIGURE block_cycles %0.1f", block_cycles);
      $display("FIGURE update_latency_ns %0.3f", worst_latency);
    end else begin
      $display("clk_b: %0.1f lane cycles per block, worst update latency %0.3f ns", block_cycles, worst_latency);
    end
    if (block_cycles > 256.5)
      fail($sformatf("%0.1f lane cycles per block with every lane valid every cycle", block_cycles));
    $display("%s: %0d blocks per lane in the sustained window", plan_name, figure_words[0]);
  endfunction

  // Plans of the runs
  // A WINDOW write in traffic is placed 130 ns after a block of the given lane, clear of the next results
  function automatic void program_core(int length, logic [7:0] enable, logic [7:0] columns, int spacing_lane = -1);
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 16; c++) begin
        if (columns[c % 8])
          push(WRITE, MATRIX + 16*r + c, test_matrix[16*r + c]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (columns[k]) begin
        push(WRITE, WEIGHT + k, test_weights[k]);
        push(WRITE, OFFSET + k, test_offsets[k]);
      end
      push(STIMULUS, k, 0, 0, real'($signed(test_offsets[k])) / 65536.0);
    end
    push(WRITE, START_LO, test_start[31:0]);
    push(WRITE, START_HI, test_start[43:32]);
    push(STIMULUS, 8, 0, 0, real'(test_start[15:0]) / 65536.0);
    if (spacing_lane >= 0)
      push(AFTER_BLOCK, spacing_lane, 0, 0, 130.0);
    push(WRITE, WINDOW, length);
    push(WRITE, LANE_ENABLE, enable);
    push(WRITE, COMMIT, 1);
  endfunction

  function automatic void setup_fit(int length, bit least);
    default_offsets();
    if (least) begin
      for (int k = 0; k < 8; k++)
        test_weights[k] = 8'(k * 16 - 56);
      least_squares(length, test_weights, test_matrix);
    end else begin
      random_matrix(1'b1);
    end
  endfunction

  function automatic void final_checks(logic [7:0] lanes, logic [7:0] applied);
    push(QUIET, 8'hff);
    push(SETTLE);
    push(CHECK_STATUS, applied);
    push(CHECK_COUNTERS, lanes);
    push(FINISH);
  endfunction

  function automatic void plan_workload(bit on_b);
    push(POWER_UP);
    if (on_b)
      push(SWITCH, 8'hff);
    random_matrix(1'b0);
    default_offsets();
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, RANDOM);
    push(WAIT_BLOCKS, 0, 6);
    push(FIGURE_WINDOW, 0);
    push(WAIT_BLOCKS, 0, on_b ? 12 : 16);
    push(FIGURE_WINDOW, 1);
    push(WAIT_BLOCKS, 0, 2);
    push(FIGURES, on_b);

    // back to clk_a with each lane's last block landing in its clear
    if (on_b) begin
      push(SWITCH_AFTER_BLOCK, 8'h00);
      push(TRAFFIC, 8'hff, RANDOM);
      push(WAIT_BLOCKS, 0, 7);
    end
    final_checks(8'hff, 8'h00);
  endfunction

  function automatic void plan_mixed_clocks();
    push(POWER_UP);
    push(SWITCH, 8'ha5);
    setup_fit(4, 1'b1);
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 0, 7);
    push(SWITCH, 8'ha9);
    push(WAIT_BLOCKS, 2, 7);
    push(QUICK_SELECT);
    push(WAIT_BLOCKS, 6, 7);
    push(SWITCH, 8'ha8);
    push(WAIT_BLOCKS, 0, 7);
    final_checks(8'hff, 8'ha8);
  endfunction

  function automatic void plan_reset_core();
    push(POWER_UP);
    push(SWITCH, 8'hff);
    setup_fit(4, 1'b0);
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 0, 7);

    // core reset while words cross to the lanes, a request waiting at release
    push(AFTER_BLOCK, 0, 0, 0, 60.0);
    push(CORE_RESET);
    push(DELAY, 0, 0, 0, 40.0);
    push(FIRST_ACCESS, 32'h0000_00ff);
    push(EXPECT, STATUS, 32'h0000_ff00, 32'h0000_ff00);
    push(EXPECT, LANE_ENABLE, 0, 32'hffff_ffff);
    push(EXPECT, WINDOW, 256, 32'hffff_ffff);
    push(EXPECT, WORDS + 3, 0, 32'hffff_ffff);
    program_core(4, 8'hff, 8'hff, 0);
    push(WAIT_BLOCKS, 0, 7);

    // a second one, released in the middle of a block
    push(AFTER_BLOCK, 4, 0, 0, 120.0);
    push(CORE_RESET);
    push(DELAY, 0, 0, 0, 20.0);
    push(CORE_RELEASE);
    program_core(4, 8'hff, 8'hff, 0);
    push(WAIT_BLOCKS, 0, 7);
    final_checks(8'hff, 8'hff);
  endfunction

  function automatic void plan_reset_lane();
    push(POWER_UP);
    setup_fit(4, 1'b0);
    program_core(4, 8'h7f, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 0, 7);

    // enabled lane, reset while its word crosses, beats valid throughout
    push(AFTER_BLOCK, 3, 0, 0, 70.3);
    push(LANE_RESET, 3);
    push(DELAY, 0, 0, 0, 30.0);
    push(LANE_RELEASE, 3);
    push(DELAY, 0, 0, 0, 4.0 * period_a);
    push(FRW_ZERO, 3);
    push(WAIT_BLOCKS, 3, 7);

    // lane 0 restarts against lane 1 by the start rule
    push(AFTER_BLOCK, 0, 0, 0, 150.7);
    push(LANE_RESET, 0);
    push(DELAY, 0, 0, 0, 25.0);
    push(LANE_RELEASE, 0);
    push(WAIT_BLOCKS, 0, 7);

    // a lane that receives no words: the others keep theirs
    push(AFTER_BLOCK, 7, 0, 0, 40.2);
    push(LANE_RESET, 7);
    push(DELAY, 0, 0, 0, 23.0);
    push(LANE_RELEASE, 7);
    push(WAIT_BLOCKS, 7, 6);
    plan_start_rule();
    final_checks(8'hff, 8'h00);
  endfunction

  // S1: a true delay of about half a symbol, read just under it on lanes 0 to 3 and just over
  // on lanes 4 to 7. Every round clears all lanes and restarts lane 0 a block ahead of the
  // others, so lane 0 is placed from START and the rest from lane 0. The first round has zero
  // offsets. The next two choose START and OFFSET so that each placement lands one LSB inside
  // half a symbol (0x7fff) or on it (0x8000), where a target that is low or high by any
  // fraction bit moves the lane by a whole symbol. START's fraction is all ones and then all
  // zeros, and the target from lane 0 has every bit set and clear across the two rounds.
  function automatic void plan_start_rule();
    logic [15:0] angle [8];
    logic [15:0] step [8];
    logic [15:0] fraction;
    phase_t reference;
    int level;
    level = (1 << (TIMING_BITS - 1)) - 1;
    for (int k = 0; k < 8; k++) begin
      exact_u[k] = (k < 4) ? 1 : -1;
      exact_v[k] = level;
      angle[k] = exact_angle(exact_u[k], exact_v[k]);
    end
    setup_fit(4, 1'b1);
    push(TRAFFIC, 8'hff, EXACT);
    push(WAIT_BLOCKS, 0, 2);
    for (int round = 0; round < 3; round++) begin
      push(QUIET, 8'hff);
      push(SETTLE);
      if (round > 0) begin
        push(CHECK_COUNTERS, 8'hff);
        if (round == 1)
          push(ONE_COUNT);
      end
      case (round)
        0: begin
          test_start = 44'h000_0012_0000;
          for (int k = 0; k < 8; k++)
            step[k] = 16'h0000;
        end
        1: begin
          test_start = 44'h000_0034_ffff;
          for (int k = 0; k < 8; k++)
            step[k] = (k == 4 || k == 5) ? 16'h8000 : 16'h7fff;
        end
        default: begin
          test_start = 44'h000_0056_0000;
          for (int k = 0; k < 8; k++)
            step[k] = (k < 4) ? 16'h8000 : 16'h7fff;
        end
      endcase

      // lane 0 from START, the others from lane 0
      fraction = angle[0] - test_start[15:0] - step[0];
      test_offsets[0] = (round == 0) ? 32'd0 : {{16{fraction[15]}}, fraction};
      reference = test_start + sext16(step[0]);
      for (int k = 1; k < 8; k++) begin
        fraction = angle[k] - reference[15:0] - step[k];
        test_offsets[k] = (round == 0) ? 32'd0 : {16'(k - 4), 16'd0} + {{16{fraction[15]}}, fraction};
      end
      for (int k = 0; k < 8; k++)
        push(WRITE, OFFSET + k, test_offsets[k]);
      push(WRITE, START_LO, test_start[31:0]);
      push(WRITE, START_HI, test_start[43:32]);
      if (round == 0) begin
        for (int e = 0; e < 48; e++)
          push(WRITE, MATRIX + e, test_matrix[e]);
        for (int k = 0; k < 8; k++)
          push(WRITE, WEIGHT + k, test_weights[k]);
        push(WRITE, LANE_ENABLE, 8'hff);
      end
      push(WRITE, WINDOW, 4);
      if (round == 0)
        push(WRITE, COMMIT, 1);
      push(TRAFFIC, 8'h01, EXACT);
      push(WAIT_BLOCKS, 0, 1);
      push(TRAFFIC, 8'hfe, EXACT);
      push(WAIT_BLOCKS, 1, 6);
    end
  endfunction

  // Lane 5 runs 110 ns behind lanes 0 to 3, so its transfers meet no other
  function automatic void plan_reset_min();
    push(POWER_UP);
    setup_fit(1, 1'b0);
    program_core(1, 8'h2f, 8'h2f);
    push(TRAFFIC, 8'h0f, ALIGNED);
    push(TRAFFIC, 8'h20, ALIGNED);
    push(REPHASE, 5, 0, 0, 110.0 - period_a / 2.0);

    // random start state
    push(WAIT_BLOCKS, 5, 2 + random_below(4));
    push(VICTIM, 5, 1);

    // lane reset over the update handshake, then over the result crossing
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int i = 0; i < 8; i++) begin
        if (sweep == 0)
          push(AFTER_BLOCK, 5, 1, 0, 1.2 + period_a * i);
        else
          push(AFTER_BLOCK, 5, 0, 0, 0.3 + period_a * i);
        push(LANE_RESET, 5, 1);
        push(DELAY, 0, 0, 0, 16.0 * period_b + 0.1);
        push(LANE_RELEASE, 5, 1);
        push(DELAY, 0, 0, 0, 3.0 * period_a);
        push(FRW_ZERO, 5);
        push(REPHASE, 5, 0, 0, 110.0 - period_a / 2.0);
        push(VICTIM, 5, 1);
      end
    end

    // core reset over the update handshake, then over the result crossing
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int i = 0; i < (sweep == 0 ? 8 : 10); i++) begin
        if (sweep == 0)
          push(AFTER_BLOCK, 5, 1, 0, 8.3 - period_core * i);
        else
          push(AFTER_BLOCK, 5, 0, 0, 1.1 + period_core * i);
        push(CORE_RESET, 1);
        push(DELAY, 0, 0, 0, 16.0 * period_core + 0.05);
        push(CORE_RELEASE);
        program_core(1, 8'h2f, 8'h2f, 0);
        push(VICTIM, 5, 1);
      end
    end

    // both resets together return lane 6 to clk_a
    push(SWITCH, 8'h40);
    push(TRAFFIC, 8'h40, ALIGNED);
    push(WAIT_BLOCKS, 6, 2);
    push(CORE_RESET);
    push(LANE_RESET, 6);
    push(LANE_FLAGS, 6, 3);
    push(DELAY, 0, 0, 0, 16.0 * period_b + 0.1);
    push(LANE_FLAGS, 6, 4);
    push(LANE_RELEASE, 6);
    push(CORE_RELEASE);
    push(EXPECT, CLK_SEL, 0, 32'hffff_ffff);
    push(WAIT_APPLIED, 0);

    // Each lane's reset ends one core cycle after the core's, so it ends after the core reset
    // and clears the lane. A clear asks for no recompute.
    for (int k = 0; k < 8; k++) begin
      push(CORE_RESET);
      push(LANE_RESET, k, 1);
      push(DELAY, 0, 0, 0, 16.0 * period_b + 0.1);
      push(CORE_RELEASE);
      push(LANE_RELEASE, k, 2);
      push(DELAY, 0, 0, 0, 10.0);
      push(EXPECT, STATUS, 32'h0000_0000, 32'h0200_0000);
      push(FRW_ZERO, k);
    end
    push(TRAFFIC, 8'h4f, ALIGNED);
    push(TRAFFIC, 8'h20, ALIGNED);
    push(REPHASE, 5, 0, 0, 110.0 - period_a / 2.0);
    program_core(1, 8'h6f, 8'h6f, 0);
    push(WAIT_BLOCKS, 6, 3);
    push(VICTIM, 5, 2);
    final_checks(8'h6f, 8'h00);
  endfunction

  function automatic void plan_packets();
    push(POWER_UP);
    setup_fit(4, 1'b0);
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, RANDOM);
    push(FLOW, 55, 30);
    push(WAIT_BLOCKS, 0, 5);

    // registers
    push(EXPECT, ID, 32'h5446_4531, 32'hffff_ffff);
    push(EXPECT, LANE_ENABLE, 32'h0000_00ff, 32'hffff_ffff);
    push(EXPECT, CLK_SEL, 0, 32'hffff_ffff);
    push(EXPECT, WINDOW, 4, 32'hffff_ffff);
    push(EXPECT, COMMIT, 0, 32'hffff_ffff);
    push(EXPECT, START_LO, test_start[31:0], 32'hffff_ffff);
    push(EXPECT, START_HI, test_start[43:32], 32'hffff_ffff);
    for (int e = 0; e < 48; e += 7)
      push(EXPECT, MATRIX + e, test_matrix[e], 32'hffff_ffff);
    for (int k = 0; k < 8; k++) begin
      push(EXPECT, WEIGHT + k, test_weights[k], 32'hffff_ffff);
      push(EXPECT, OFFSET + k, test_offsets[k], 32'hffff_ffff);
    end

    // status codes
    for (int op = 0; op < 16; op++) begin
      if (op < 1 || op > 3)
        push(UNKNOWN_OP, op);
    end
    push(EXPECT_STATUS, OP_READ, 16'h0068, 2);
    push(EXPECT_STATUS, OP_READ, 16'h1000, 2);
    push(EXPECT_STATUS, OP_READ, 16'hffff, 2);
    push(EXPECT_STATUS, OP_WRITE, 16'h0068, 2);
    push(EXPECT_STATUS, OP_WRITE, ID, 2);
    push(EXPECT_STATUS, OP_WRITE, STATUS, 2);
    push(EXPECT_STATUS, OP_WRITE, RESULTS + 2, 2);
    push(EXPECT_STATUS, OP_WRITE, WORDS + 3, 2);
    push(EXPECT_STATUS, OP_WRITE, HIST + 7, 2);
    push(EXPECT_STATUS, OP_WRITE, PHASE + 1, 2);
    push(EXPECT_STATUS, OP_HIST, 16'h0800, 2);
    push(EXPECT_STATUS, OP_HIST, 16'hf812, 2);
    push(EXPECT_STATUS, OP_WRITE, WINDOW, 3);
    push(EXPECT_STATUS, OP_WRITE, {32'd257, WINDOW}, 3);
    push(EXPECT_STATUS, OP_WRITE, {32'd511, WINDOW}, 3);
    push(EXPECT, WINDOW, 4, 32'hffff_ffff);
    push(EXPECT, ID, 32'h5446_4531, 32'hffff_ffff);

    // reserved header bits are ignored, unused register bits read as zero
    push(RESERVED_READ, 32'h0000_00ff);
    push(WRITE, LANE_ENABLE, 32'hffff_ff7f);
    push(EXPECT, LANE_ENABLE, 32'h0000_007f, 32'hffff_ffff);
    push(WRITE, LANE_ENABLE, 32'h0000_00ff);

    // back to back requests with a stalled output
    push(STALL_PAIR, 55, 4);

    // a request queued behind each history read, the read's answer stalled in every third
    for (int i = 0; i < 6; i++)
      push(HISTORY_PAIR, i, i % 3);

    // history during fit traffic
    for (int i = 0; i < 4; i++) begin
      push(HISTORY_RECENT, 8'hff, 3);
      push(WAIT_BLOCKS, 0, 1);
    end
    push(QUIET, 8'hff);
    push(SETTLE);
    push(HISTORY_RECENT, 8'hff, 6);
    push(HISTORY_COUNT, 100);
    final_checks(8'hff, 8'h00);
  endfunction

  // WINDOW writes land between blocks of lanes 0 and 4
  function automatic void set_window(int length);
    setup_fit(length, 1'b1);
    push(AFTER_BLOCK, 0, 0, 0, 100.0);
    for (int r = 0; r < 3; r++) begin
      push(WRITE, MATRIX + 16*r, test_matrix[16*r]);
      push(WRITE, MATRIX + 16*r + 8, test_matrix[16*r + 8]);
      push(WRITE, MATRIX + 16*r + 4, test_matrix[16*r + 4]);
      push(WRITE, MATRIX + 16*r + 12, test_matrix[16*r + 12]);
    end
    push(AFTER_BLOCK, 0, 0, 0, 100.0);
    push(WRITE, WINDOW, length);
    push(WRITE, COMMIT, 1);
  endfunction

  function automatic void plan_window();
    push(POWER_UP);
    setup_fit(1, 1'b1);
    program_core(1, 8'h11, 8'h11);
    push(TRAFFIC, 8'h11, ALIGNED);
    push(WAIT_BLOCKS, 0, 5);
    set_window(256);
    push(WAIT_BLOCKS, 0, 12);
    push(QUIET, 8'h11);
    push(SETTLE);
    push(CHECK_STATUS, 0);
    push(CHECK_COUNTERS, 8'h11);
    push(TRAFFIC, 8'h11, ALIGNED);
    set_window(64);
    push(WAIT_BLOCKS, 0, 68);
    set_window(1);
    push(WAIT_BLOCKS, 0, 5);
    final_checks(8'h11, 8'h00);
  endfunction

  function automatic void plan_commit();
    push(POWER_UP);
    setup_fit(4, 1'b0);
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 0, 7);

    // matrix write with results in flight, then blocks without words
    push(AFTER_BLOCK, 2, 0, 0, 15.0);
    push(WRITE, MATRIX + 18, test_matrix[18] ^ 32'h0000_5a5b);
    push(EXPECT, STATUS, 32'h0100_0000, 32'h0500_0000);
    push(WAIT_BLOCKS, 0, 3);
    push(WRITE, WEIGHT + 6, 32'h0000_00b3);

    // commit with results in flight
    push(AFTER_BLOCK, 2, 0, 0, 25.0);
    push(WRITE, COMMIT, 1);
    push(WAIT_BLOCKS, 0, 4);

    // recompute alone, and an offset change in traffic. A COMMIT with the matrix clean does
    // nothing, so WEIGHT6 is written again first.
    push(AFTER_BLOCK, 5, 0, 0, 35.0);
    push(WRITE, WEIGHT + 6, 32'h0000_00b3);
    push(WRITE, COMMIT, 1);
    push(WRITE, OFFSET + 3, 32'h0000_1234);
    push(WAIT_BLOCKS, 0, 4);
    final_checks(8'hff, 8'h00);
  endfunction

  function automatic void plan_fullscale();
    push(POWER_UP);
    setup_fit(4, 1'b0);
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, FULL_SCALE);
    push(WAIT_BLOCKS, 0, 8);
    push(QUIET, 8'hff);
    push(SETTLE);
    push(HISTORY_RECENT, 8'hff, 5);
    final_checks(8'hff, 8'h00);
  endfunction

  function automatic void plan_wrap();
    push(POWER_UP);

    // 200 ppm: a block of 1024 symbols drifts by 0.2048 symbol
    push(STIMULUS, 9, 0, 0, 0.2048 / (256.0 * period_a));
    setup_fit(4, 1'b1);
    test_start = 44'hfff_fffe_0000 - 44'd1234;
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 0, 18);

    // N = 1 with centred weights, restarted at a block boundary one symbol below the wrap
    push(QUIET, 8'hff);
    push(SETTLE);
    push(CHECK_COUNTERS, 8'hff);
    setup_fit(1, 1'b1);
    test_start = 44'hfff_ffff_0000 - 44'd1234;
    program_core(1, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 0, 10);
    final_checks(8'hff, 8'h00);
  endfunction

  function automatic void plan_history();
    push(POWER_UP);

    // no lane selects clk_b here, so it and scan_clk are held to shorten the run
    push(HOLD_CLOCKS);
    setup_fit(256, 1'b0);
    program_core(256, 8'h01, 8'h01);
    push(TRAFFIC, 8'h01, RANDOM);
    push(WAIT_BLOCKS, 0, 522);
    push(QUIET, 8'hff);
    push(SETTLE);

    // a core reset keeps the SRAMs, and a history read is the first request after it
    push(CORE_RESET);
    push(DELAY, 0, 0, 0, 16.0 * period_core + 0.05);
    push(FIRST_HISTORY, 0, 5);
    for (int r = 0; r < 256; r += 17)
      push(HISTORY_ROW, 0, r);
    final_checks(8'h01, 8'h00);
  endfunction

  // Weights -2.625 to 2.625 in steps of 0.75, with M rounded as software rounds it
  function automatic void software_fit(int length);
    for (int k = 0; k < 8; k++)
      test_weights[k] = 8'(12 * k - 42);
    software_matrix(length, test_weights, test_matrix);
    for (int r = 0; r < 3; r++) begin
      if (constant_response(test_matrix, length, r) != ((r == 0) ? 64'sd16777216 : 64'sd0))
        fail($sformatf("bench: row %0d of M at N = %0d answers %0d to a constant phase", r, length,
                       constant_response(test_matrix, length, r)));
    end
    if (verbose) begin
      for (int e = 0; e < 48; e++)
        $display("N = %0d M%0d_%0d %08h", length, e / 16, e % 16, test_matrix[e]);
    end
  endfunction

  // All eight lanes finish their blocks together. Three clean COMMITs 61 cycles apart are placed
  // around that block end, then COMMITs every 95 ns, and both again with a matrix write before
  // every COMMIT. Every result must reach the history.
  function automatic void plan_commit_burst();
    strict_timing = 1'b1;
    push(POWER_UP);
    default_offsets();
    software_fit(2);
    program_core(2, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    for (int i = 0; i < 4; i++) begin
      push(COMMIT_TRAIN, 3, 61000, 0, -10.0 + 4.0 * i);
      push(QUIET, 8'hff);
      push(SETTLE);
      push(CHECK_INTAKE, 8'hff);
      push(TRAFFIC, 8'hff, ALIGNED);
      push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    end

    // clean COMMITs every 95 ns leave every word within the limit
    push(LATENCY_CHECK, 8'hff);
    push(COMMIT_TRAIN, 13, 95000, 0, 3.0);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    push(LATENCY_CHECK, 0);
    push(QUIET, 8'hff);
    push(SETTLE);
    push(CHECK_INTAKE, 8'hff);

    // every COMMIT after a matrix write
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    for (int i = 0; i < 3; i++) begin
      push(COMMIT_TRAIN, 3, 61000, 1, -8.0 + 4.0 * i);
      push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    end
    push(COMMIT_TRAIN, 13, 95000, 1, 3.0);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    push(QUIET, 8'hff);
    push(SETTLE);
    push(CHECK_INTAKE, 8'hff);

    // a clean COMMIT asks for no recompute
    push(WRITE, COMMIT, 1);
    push(EXPECT, STATUS, 0, 32'h0200_0000);
    final_checks(8'hff, 8'h00);
  endfunction

  // Lanes 0 to 6 run while lane 7 is reset for the minimum length every 91 ns, then switched
  // between the clocks every 105 ns. Lane 7 receives no words.
  function automatic void plan_clear_storm();
    strict_timing = 1'b1;
    push(POWER_UP);
    default_offsets();
    software_fit(2);
    program_core(2, 8'h7f, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_WORDS, 8'h7f, 2, 0, 3000.0);
    push(CLEAR_STORM, 7, 14, 0, 91.0);
    push(QUIET, 8'hff);
    push(SETTLE);
    push(CHECK_INTAKE, 8'h7f);
    push(TRAFFIC, 8'h7f, ALIGNED);
    push(WAIT_WORDS, 8'h7f, 2, 0, 3000.0);
    push(CLEAR_STORM, 7, 12, 1, 105.0);
    push(WAIT_WORDS, 8'h7f, 2, 0, 3000.0);
    push(QUIET, 8'hff);
    push(SETTLE);
    push(CHECK_INTAKE, 8'h7f);

    // lane 7 back in the fit
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_BLOCKS, 7, 4);
    final_checks(8'hff, 8'h00);
  endfunction

  // Lanes 1 to 6 end their blocks at seeded offsets from lane 0, and lane 7, not enabled, is
  // reset at twenty placements against each pattern. Then clean COMMITs at the same placements.
  // Words flow throughout, so the bench's usual matching serves and a word that comes late is
  // reported with its latency.
  function automatic void plan_clear_latency();
    push(POWER_UP);
    default_offsets();
    software_fit(2);
    program_core(2, 8'h7f, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_WORDS, 8'h7f, 2, 0, 3000.0);
    push(LATENCY_CHECK, 8'h7f);
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int k = 1; k < 7; k++)
        push(STAGGER_OFFSET, k, 0, 0, real'(random_below(1000)) / 10.0);
      push(STAGGER, 8'h7e);
      push(WAIT_BLOCKS, 0, 1);
      for (int i = 0; i < 20; i++) begin
        push(AFTER_BLOCK, 0, 0, 0, 0.5 + 4.0 * i + real'(pattern));
        push(LANE_RESET, 7);
        push(DELAY, 0, 0, 0, 16.0 * period_b + 0.1);
        push(LANE_RELEASE, 7);
      end
    end

    push(WAIT_BLOCKS, 7, 3);
    for (int i = 0; i < 20; i++) begin
      push(AFTER_BLOCK, 0, 0, 0, 0.5 + 4.0 * i);
      push(WRITE, COMMIT, 1);
    end
    push(WAIT_BLOCKS, 0, 2);
    push(LATENCY_CHECK, 0);
    final_checks(8'hff, 8'h00);
  endfunction

  // Every lane and block sits at the phase 2^20 symbols: OFFSET 0, START 2^36 and a tone of
  // angle 0 (I alone, u 0 -u 0). The fit must give delay = phase exactly, a word of zero.
  function automatic void plan_window_exact();
    int rejected [6] = '{3, 5, 6, 100, 255, 'h203};
    int accepted [7] = '{1, 2, 8, 16, 32, 64, 128};
    int lengths [2] = '{256, 1};
    strict_timing = 1'b1;
    push(POWER_UP);

    // no lane selects clk_b here, so it and scan_clk are held to shorten the run
    push(HOLD_CLOCKS);
    for (int k = 0; k < 8; k++) begin
      exact_u[k] = 2 + k % 4;
      exact_v[k] = 0;
      for (int m = 1; m <= 3; m++) begin
        if (exact_angle(exact_u[k] * m, 0) != 16'd0)
          fail($sformatf("bench: tone of u = %0d has angle %04h", exact_u[k] * m, exact_angle(exact_u[k] * m, 0)));
      end
      test_offsets[k] = 32'd0;
    end
    test_start = 44'h010_0000_0000;
    software_fit(4);
    push(ZERO_WORDS, 1);
    program_core(4, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, EXACT);
    push(WAIT_WORDS, 8'hff, 3, 0, 3000.0);

    // lengths off the powers of two change nothing
    push(LATENCY_CHECK, 8'hff);
    foreach (rejected[i])
      push(EXPECT_STATUS, OP_WRITE, {32'(rejected[i]), WINDOW}, 3);
    push(EXPECT, WINDOW, 4, 32'hffff_ffff);
    push(EXPECT, STATUS, 32'h0000_00ff, 32'h0000_00ff);
    for (int k = 0; k < 8; k++)
      push(EXPECT, HIST + k, 32'h0000_0400, 32'h0001_ff00);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    push(LATENCY_CHECK, 0);

    // the other powers of two are taken, with traffic stopped so that no word uses the wrong M
    push(QUIET, 8'hff);
    push(SETTLE);
    foreach (accepted[i]) begin
      push(WRITE, WINDOW, accepted[i]);
      push(EXPECT, WINDOW, accepted[i], 32'hffff_ffff);
    end
    foreach (lengths[i]) begin
      software_fit(lengths[i]);
      for (int e = 0; e < 48; e++)
        push(WRITE, MATRIX + e, test_matrix[e]);
      push(WRITE, WINDOW, lengths[i]);
      push(WRITE, COMMIT, 1);
      push(TRAFFIC, 8'hff, EXACT);
      push(WAIT_WORDS, 8'hff, 3, 0, 240.0 * real'(lengths[i]) + 3000.0);
    end
    final_checks(8'hff, 8'h00);
  endfunction

  // Lanes 0 to 6 end their blocks together and lane 7, enabled, about half a block later. Lane
  // 7's select is changed at placements across the results of lanes 0 to 6, which take every
  // window slot for 56 cycles, so that its clear event waits for a free slot past the clear.
  // Then lane 7 is reset at placements that end its clear among the same results.
  function automatic void plan_clear_refill();
    strict_timing = 1'b1;
    push(POWER_UP);
    default_offsets();
    software_fit(2);
    program_core(2, 8'hff, 8'hff);
    push(TRAFFIC, 8'hff, ALIGNED);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    push(STAGGER_OFFSET, 7, 0, 0, 110.0);
    push(STAGGER, 8'h80);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    for (int i = 0; i < 10; i++)
      push(CLEAR_REFILL, 7, 0, 0, 16.0 + 4.0 * i);
    for (int i = 0; i < 8; i++)
      push(CLEAR_REFILL, 7, 1, 0, 24.0 + 2.0 * i);
    push(WAIT_WORDS, 8'hff, 2, 0, 3000.0);
    final_checks(8'hff, 8'h00);
  endfunction

  function automatic void build_plan(string name);
    case (name)
      "workload_a": plan_workload(1'b0);
      "workload_b": plan_workload(1'b1);
      "mixed_clocks": plan_mixed_clocks();
      "reset_core": plan_reset_core();
      "reset_lane": plan_reset_lane();
      "reset_min": plan_reset_min();
      "packets": plan_packets();
      "window": plan_window();
      "commit": plan_commit();
      "fullscale": plan_fullscale();
      "wrap": plan_wrap();
      "history": plan_history();
      "commit_burst": plan_commit_burst();
      "clear_storm": plan_clear_storm();
      "clear_latency": plan_clear_latency();
      "window_exact": plan_window_exact();
      "clear_refill": plan_clear_refill();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_a";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_a))
      period_a = 0.889;
    period_b = 1.333;
    period_core = 1.0;
    period_scan = 5.0;
    initialise();
    check_vectors();
    watchdog_ns = 400000.0;
    plan_name = "";
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        plan_queue.push_back(plan_name);
        plan_name = "";
      end else begin
        plan_name = {plan_name, test_name.substr(i, i)};
      end
    end
    plan_queue.push_back(plan_name);
    plan_name = plan_queue.pop_front();
    build_plan(plan_name);
    fork
      run_clock_a();
      run_clock_b();
      run_clock_core();
      run_clock_scan();
      retire_old_steps();
      watch_latency();
      run_commands();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none
  end

endmodule
