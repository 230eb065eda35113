// Self-checking top-level testbench of hillerod_sdm
`timescale 1ns/1ps

module hillerod_sdm_tb;

  localparam int Streams = 6;
  localparam int MaxBeats = 1 << 18;
  localparam int MaxExpect = 1 << 17;

  localparam logic [7:0] InfoTone = 8'h01;
  localparam logic [7:0] InfoCloses = 8'h02;
  localparam logic [7:0] InfoToHi = 8'h04;
  localparam logic [7:0] InfoToLo = 8'h08;

  localparam real ResetNs = 80.0;
  localparam real RateLimitNs = 5000.0;
  localparam real DrainTimeoutNs = 30000.0;
  localparam real QuietNs = 3000.0;
  localparam real OutputWaitNs = 20000.0;
  localparam real IdleNs = 1000.0;

  localparam int DrainSteps = 320;
  localparam int SwitchQuietEdges = 4;
  localparam int QueuedBeats = 20;

  // resets of one domain alone
  localparam int CoreReleaseEdges = 3;
  localparam int FullRun = 50;
  localparam int ParsedBeats = 20;
  localparam real RateAfterResetNs = 50.0;
  localparam real RateGapNs = 2000.0;
  localparam real StallNs = 100.0;
  localparam real FillWaitNs = 40000.0;
  localparam int FillInjects = 64;
  localparam int ShownMismatches = 8;

  // ports
  logic        clk_hi;
  logic        clk_sys;
  logic        clk_fe;
  logic        clk_scan;
  logic        rst_fe_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        feq_valid = 1'b0;
  logic [47:0] feq_data = '0;
  logic        feq_ready;
  logic        dfr_valid;
  logic [31:0] dfr_data;
  logic        dfr_cw_start;
  logic        dfr_uncorr;
  logic        dfr_ready = 1'b1;
  logic        sts_rate_hi;
  logic        sts_cfg_err;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hillerod_sdm dut (
    .clk_hi      (clk_hi),
    .clk_sys     (clk_sys),
    .clk_fe      (clk_fe),
    .clk_scan    (clk_scan),
    .rst_fe_n    (rst_fe_n),
    .rst_core_n  (rst_core_n),
    .rst_sys_n   (rst_sys_n),
    .feq_valid   (feq_valid),
    .feq_data    (feq_data),
    .feq_ready   (feq_ready),
    .dfr_valid   (dfr_valid),
    .dfr_data    (dfr_data),
    .dfr_cw_start(dfr_cw_start),
    .dfr_uncorr  (dfr_uncorr),
    .dfr_ready   (dfr_ready),
    .sts_rate_hi (sts_rate_hi),
    .sts_cfg_err (sts_cfg_err),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real  hi_period_ns = 1.179423;
  real  sys_period_ns = 2.0;
  real  fe_fast_ns = 2.358846;
  real  fe_slow_ns = 4.717693;
  real  fe_period_ns = 2.358846;
  real  scan_period_ns = 10.0;
  logic hi_enable = 1'b0;
  logic clocks_enable = 1'b0;

  hillerod_sdm_tb_clock clock_hi (.period_ns(hi_period_ns), .enable(hi_enable), .clk(clk_hi));
  hillerod_sdm_tb_clock clock_sys (.period_ns(sys_period_ns), .enable(clocks_enable), .clk(clk_sys));
  hillerod_sdm_tb_clock clock_fe (.period_ns(fe_period_ns), .enable(clocks_enable), .clk(clk_fe));
  hillerod_sdm_tb_clock clock_scan (.period_ns(scan_period_ns), .enable(clocks_enable), .clk(clk_scan));

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int    gap_pct = 0;
  int    stall_pct = 0;
  int    seed = 1;
  real   hi_rest_ns = 0.0;
  bit    fe_follows_rate = 1'b1;
  bit    hi_off_at_start = 1'b0;
  real   watchdog_ns = 0.0;
  bit    trace = 1'b0;
  int    max_errors = 1;
  int    steady_from = Streams;
  int    mismatches = 0;

  // clk_hi control
  real   hi_stop_ns = -1.0e6;
  real   hi_start_ns = -1.0e6;
  int    hi_stops = 0;
  int    moved_at_hi_start = -1;
  bit    hi_forced_stop = 1'b0;

  // Cases: stream 0 is the main stream, stream 1 the stream sent after core
  // resets, and the resets run sends streams 2 to 5 after those. All streams
  // share one store, one after the other.
  logic [47:0] beats [MaxBeats];
  logic [33:0] expects [MaxExpect];
  logic [31:0] counts [3];
  logic [7:0]  beat_info [MaxBeats];
  logic [3:0]  beat_thresh [MaxBeats];
  int          beat_symbol [MaxBeats];
  int          beats_stored = 0;
  int          expects_stored = 0;
  int          beat_base [Streams];
  int          expect_base [Streams];
  string       case_name [Streams];
  int          beat_total [Streams];
  int          expect_total [Streams];
  logic        expect_cfg_err [Streams];
  int          first_rate [Streams];
  int          first_rate_hi [Streams];
  int          symbol_total [Streams];
  int          rises_expected [Streams];
  int          falls_expected [Streams];

  // failure
  bit failed = 1'b0;
  bit monitors_off = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.3f ns in %s: %s", $realtime, test_name, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Runs that judge to the end report each failed check of the status
  // outputs once and go on, so that the output is still compared, and fail
  // at the end of the stream.
  bit judge_to_end = 1'b0;
  bit reported [string];

  function automatic void check_failed(input string check, input string message);
    if (!judge_to_end) begin
      fail(message);
      return;
    end
    if (reported.exists(check))
      return;
    reported[check] = 1'b1;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, test_name, message);
  endfunction

  // random numbers
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  // case access
  function automatic logic [47:0] beat_at(input int stream, input int index);
    return beats[beat_base[stream] + index];
  endfunction

  function automatic logic [33:0] expect_at(input int stream, input int index);
    return expects[expect_base[stream] + index];
  endfunction

  function automatic logic [7:0] info_at(input int stream, input int index);
    return beat_info[beat_base[stream] + index];
  endfunction

  function automatic int symbol_of(input int stream, input int index);
    return beat_symbol[beat_base[stream] + index];
  endfunction

  task automatic load_case(input int stream, input string name);
    string base;
    base = {case_dir, "/", name};
    case_name[stream] = name;
    for (int i = 0; i < 3; i++)
      counts[i] = '0;
    $readmemh({base, ".count.hex"}, counts);
    beat_total[stream] = int'(counts[0]);
    expect_total[stream] = int'(counts[1]);
    expect_cfg_err[stream] = counts[2][0];
    if (beat_total[stream] <= 0 || beats_stored + beat_total[stream] > MaxBeats)
      fail($sformatf("case %s: %0d beats, with %0d stored before, is outside 1 to %0d", name, beat_total[stream],
                     beats_stored, MaxBeats));
    if (expect_total[stream] <= 0 || expects_stored + expect_total[stream] > MaxExpect)
      fail($sformatf("case %s: %0d expected beats, with %0d stored before, is outside 1 to %0d", name,
                     expect_total[stream], expects_stored, MaxExpect));
    beat_base[stream] = beats_stored;
    expect_base[stream] = expects_stored;
    $readmemh({base, ".beats.hex"}, beats, beats_stored);
    $readmemh({base, ".expect.hex"}, expects, expects_stored);
    beats_stored += beat_total[stream];
    expects_stored += expect_total[stream];
    scan_case(stream);
    $display("case %s: %0d beats, %0d symbols, %0d expected deframer beats, sts_cfg_err %0d",
             name, beat_total[stream], symbol_total[stream], expect_total[stream], expect_cfg_err[stream]);
  endtask

  // Parse the stream as the block's parser does, to know where symbols
  // end, which RATE commands switch the profile and which threshold holds.
  task automatic scan_case(input int stream);
    logic [47:0] beat;
    logic [7:0]  info;
    bit          open;
    int          left;
    int          tones;
    int          symbols;
    logic        rate;
    logic [3:0]  thresh;
    open = 1'b0;
    left = 0;
    tones = 16384;
    symbols = 0;
    rate = 1'b0;
    thresh = 4'd0;
    first_rate[stream] = -1;
    first_rate_hi[stream] = -1;
    rises_expected[stream] = 0;
    falls_expected[stream] = 0;
    for (int i = 0; i < beat_total[stream]; i++) begin
      beat = beat_at(stream, i);
      info = 8'h00;
      beat_symbol[beat_base[stream] + i] = -1;
      if (beat[47:46] == 2'b00 && beat[41]) begin
        if (!open) begin
          case (beat[45:42])
            4'd3: begin
              if (first_rate[stream] < 0)
                first_rate[stream] = int'(beat[0]);
              if (beat[0] != rate) begin
                info = info | (beat[0] ? InfoToHi : InfoToLo);
                if (beat[0]) begin
                  rises_expected[stream]++;
                  if (first_rate_hi[stream] < 0)
                    first_rate_hi[stream] = i;
                end else begin
                  falls_expected[stream]++;
                end
              end
              rate = beat[0];
            end
            4'd4: begin
              if (beat[0] == 1'b0 && beat[14:0] >= 15'd8 && beat[14:0] <= 15'd16384)
                tones = int'(beat[14:0]);
            end
            4'd5: thresh = beat[3:0];
            default: ;
          endcase
        end
      end else if (beat[47:46] == 2'b00) begin
        if (!open && beat[40]) begin
          open = 1'b1;
          left = tones;
          symbols++;
        end
        if (open) begin
          info = info | InfoTone;
          beat_symbol[beat_base[stream] + i] = symbols - 1;
          left = left - 2;
          if (left == 0) begin
            open = 1'b0;
            info = info | InfoCloses;
          end
        end
      end
      beat_info[beat_base[stream] + i] = info;
      beat_thresh[beat_base[stream] + i] = thresh;
    end
    symbol_total[stream] = symbols;
  endtask

  // first symbol boundary not yet presented to the block
  function automatic int next_boundary(input int stream, input int from);
    for (int i = from; i < beat_total[stream] - 1; i++)
      if ((info_at(stream, i) & InfoCloses) != 0)
        return i + 1;
    return -1;
  endfunction

  function automatic int symbol_start(input int stream, input int symbol);
    for (int i = 0; i < beat_total[stream]; i++)
      if (symbol_of(stream, i) == symbol)
        return i;
    fail($sformatf("%s has no symbol %0d", case_name[stream], symbol));
    return -1;
  endfunction

  function automatic bit symbol_first(input int stream, input int index);
    return symbol_of(stream, index) >= 0 && (index == 0 || symbol_of(stream, index - 1) != symbol_of(stream, index));
  endfunction

  function automatic int last_table_position(input int stream);
    logic [47:0] beat;
    for (int i = beat_total[stream] - 1; i >= 0; i--) begin
      beat = beat_at(stream, i);
      if (beat[47:46] == 2'b00 && beat[41] && beat[45:42] == 4'd1)
        return i;
    end
    fail($sformatf("%s has no TABLE_POS", case_name[stream]));
    return -1;
  endfunction

  // reset bookkeeping in edges of each clock
  int fe_edges = 0;
  int sys_edges = 0;
  int fe_reset_start_fe = 0;
  int fe_reset_end_fe = -1000;
  int core_reset_start_fe = 0;
  int core_reset_start_sys = 0;
  int core_reset_end_sys = -1000;
  int core_reset_end_fe = 0;
  int sys_reset_start_sys = 0;
  int sys_reset_end_sys = -1000;
  int reset_count = 0;
  int sys_resets_on_hi = 0;
  real core_reset_start_ns = 0.0;

  // core resets inside a clk_hi pulse with the core on clk_hi
  localparam int HiPulseResets = 2;
  real hi_rise_ns = 0.0;
  int  core_resets_in_hi_pulse = 0;

  // FEQ side
  int      feed_stream = 0;
  int      feed_index = 0;
  int      feed_stop = 0;
  bit      feed_on = 1'b0;
  bit      present_inject = 1'b0;
  int      present_index = 0;
  bit      inject_mode = 1'b0;
  logic [3:0] inject_thresh = 4'd0;
  bit      feq_moved = 1'b0;
  bit      feq_withdraw = 1'b0;
  bit      moved_in_window = 1'b0;
  int      moved_beats = 0;
  int      gap_left = 0;
  int      ready_low_run = 0;
  event    feq_beat_moved;

  // Beats through core resets: the FEQ keeps its beat on offer, and the block
  // drops it when it moves after the release. A beat on offer while
  // rst_core_n is low is stale, and so is its move.
  bit      core_offer_closed = 1'b0;
  bit      present_stale = 1'b0;
  int      stale_moves = 0;
  string   held_kind = "";
  int      held_counts [string];

  // filling the input FIFO up to a start beat
  bit          fill_mode = 1'b0;
  bit          fill_offered = 1'b0;
  int unsigned fill_reads = 0;
  int          fill_injects = 0;
  logic        ready_idle = 1'b0;
  bit          ready_idle_fresh = 1'b0;

  // tone rate window
  bit      measure_rate = 1'b0;
  int      window_beats = 0;
  real     window_first_ns = 0.0;
  real     window_last_ns = 0.0;

  // deframer side
  bit          dfr_hold = 1'b0;
  int          stall_left = 0;
  bit          dfr_taken = 1'b0;
  event        dfr_beat_taken;
  bit          out_pending = 1'b0;
  logic [33:0] out_pending_beat = '0;
  int          out_pending_resets = 0;
  logic        rate_sampled = 1'b0;
  logic        rate_expect = 1'b0;
  logic        rate_at_sys_reset = 1'b0;
  real         rate_deadline_ns = -1.0;
  real         rate_limit_ns = RateLimitNs;
  real         rate_moved_ns = 0.0;
  int          rises_seen = 0;
  int          falls_seen = 0;
  bit          err_seen = 1'b0;

  // steps, counted as tone window reads by the macro model
  real         sys_edge_ns = 0.0;
  bit          switch_open = 1'b0;
  bit          switch_to_hi = 1'b0;
  int          switch_edge = 0;
  real         switch_edge_ns = 0.0;
  int          switch_resets = 0;
  int          switches_checked = 0;
  bit          close_seen = 1'b0;
  int unsigned close_reads = 0;
  real         close_ns = 0.0;

  // expected output of the current stream
  int          segment_stream = -1;
  int          segment_index = 0;
  int          segment_taken = 0;
  real         segment_progress_ns = 0.0;
  int          beats_lost = 0;

  // codewords of the current stream
  int          codeword_count = 0;
  bit          codeword_bad = 1'b0;
  int          codewords_sent = 0;

  // Each rst_sys_n may lose up to 9 beats, the output FIFO's 8 and its port
  // register. Where the expected beats are alike (the zero codewords of a
  // deinterleaver fill) the count stays open, so every position still
  // possible is followed until the beats tell.
  int          candidates [$];

  // clk_hi must run, and have run for a while, before a RATE command selects it
  function automatic bit clock_hi_ready();
    if (!hi_enable) begin
      if ($realtime - hi_stop_ns >= hi_rest_ns) begin
        hi_enable = 1'b1;
        hi_start_ns = $realtime;
        if (moved_at_hi_start < 0)
          moved_at_hi_start = moved_beats;
      end
      return 1'b0;
    end
    return $realtime - hi_start_ns >= 40.0;
  endfunction

  // clk_hi may stop once sts_rate_hi has fallen, unless a RATE command
  // selecting it is already on the link
  function automatic void rate_fell();
    bit hi_wanted;
    hi_wanted = rate_expect === 1'b1
                || (feq_valid && !present_inject && (info_at(feed_stream, present_index) & InfoToHi) != 0);
    if (hi_wanted)
      return;
    if (fe_follows_rate)
      fe_period_ns = fe_slow_ns;
    if (hi_rest_ns > 0.0 && hi_enable) begin
      hi_enable = 1'b0;
      hi_stop_ns = $realtime;
      hi_stops++;
    end
  endfunction

  // restatement of the threshold in force, which changes nothing
  function automatic void offer_inject();
    feq_data = {2'b00, 4'd5, 1'b1, 1'b0, 36'd0, inject_thresh};
    feq_valid = 1'b1;
    present_inject = 1'b1;
    present_stale = 1'b0;
    ready_idle_fresh = 1'b0;
  endfunction

  // With the deframer held, the FEQ fills the input FIFO up to a start beat.
  // It offers a beat only after feq_ready was sampled with nothing on offer,
  // so every beat offered moves and the last sample shows the FIFO after it.
  // At a symbol start, once the core has stopped stepping, restatements of
  // the threshold fill the FIFO, and the start beat is offered when feq_ready
  // is low. Returns 1 where nothing more is to be offered now.
  function automatic bit fill_hold();
    bit stopped;
    if (!ready_idle_fresh)
      return 1'b1;
    if (!symbol_first(feed_stream, feed_index))
      return ready_idle !== 1'b1;
    if (ready_idle !== 1'b1) begin
      fill_mode = 1'b0;
      fill_offered = 1'b1;
      return 1'b0;
    end
    stopped = window_read_log::count != fill_reads && window_read_in($realtime - StallNs, $realtime) < 0.0;
    if (stopped && fill_injects < FillInjects) begin
      fill_injects++;
      offer_inject();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // FEQ driver, after each falling edge of clk_fe
  function automatic void feq_drive();
    logic [47:0] beat;
    if (feq_moved || feq_withdraw) begin
      feq_valid = 1'b0;
      feq_moved = 1'b0;
      feq_withdraw = 1'b0;
    end
    if (feq_valid)
      return;

    // The input side drops a beat on offer while it sees a core reset, so
    // nothing new is offered once feq_ready has fallen in one, nor before
    // the third clk_fe edge after the release.
    if ((!rst_core_n && core_offer_closed) || fe_edges < core_reset_end_fe + CoreReleaseEdges)
      return;
    if (inject_mode) begin
      offer_inject();
      return;
    end
    if (!feed_on || feed_index >= feed_stop)
      return;
    if (fill_mode && fill_hold())
      return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (gap_pct > 0) begin
      if (random_below(800) == 0) begin
        gap_left = random_range(200, 1500);
        return;
      end
      if (random_below(100) < gap_pct)
        return;
    end
    if ((info_at(feed_stream, feed_index) & InfoToHi) != 0) begin
      if (!clock_hi_ready())
        return;
      if (fe_follows_rate)
        fe_period_ns = fe_fast_ns;
    end
    beat = beat_at(feed_stream, feed_index);
    feq_data = beat;
    feq_valid = 1'b1;
    present_inject = 1'b0;
    present_stale = 1'b0;
    ready_idle_fresh = 1'b0;
    present_index = feed_index;
    feed_index++;
  endfunction

  // FEQ monitor, a quarter period before each rising edge of clk_fe
  function automatic void feq_sample();
    int         since_fe;
    int         after_fe;
    int         since_core;
    logic [7:0] info;
    if (monitors_off)
      return;
    since_fe = fe_edges + 1 - fe_reset_start_fe;
    after_fe = fe_edges + 1 - fe_reset_end_fe;
    since_core = fe_edges + 1 - core_reset_start_fe;
    if ((!rst_fe_n && since_fe >= 3) || (rst_fe_n && after_fe <= 2) || (!rst_core_n && since_core >= 3)) begin
      if (feq_ready !== 1'b0)
        fail($sformatf("feq_ready is %b at clk_fe edge %0d after rst_fe_n and %0d after rst_core_n was asserted (%0d after rst_fe_n released)",
                       feq_ready, since_fe, since_core, after_fe));
    end
    if (!rst_core_n && feq_ready !== 1'b1)
      core_offer_closed = 1'b1;
    if (feq_valid && !rst_core_n)
      present_stale = 1'b1;
    if (!feq_valid) begin
      ready_idle = feq_ready;
      ready_idle_fresh = 1'b1;
    end
    if (feq_valid && feq_ready !== 1'b1)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (feq_valid && feq_ready === 1'b1) begin
      feq_moved = 1'b1;
      moved_beats++;
      moved_in_window = 1'b0;
      if (present_stale)
        stale_moves++;
      if (!present_inject && !present_stale) begin
        info = info_at(feed_stream, present_index);
        if ((info & (InfoToHi | InfoToLo)) != 0) begin
          rate_expect = (info & InfoToHi) != 0;
          rate_deadline_ns = $realtime + rate_limit_ns;
          rate_moved_ns = $realtime;
          rate_limit_ns = RateLimitNs;
        end
        moved_in_window = measure_rate && feed_stream == 0 && (info & InfoTone) != 0
                          && symbol_of(0, present_index) >= 1;
        if ((info & InfoCloses) != 0) begin
          close_seen = 1'b1;
          close_reads = window_read_log::count;
          close_ns = $realtime;
        end
      end
    end
  endfunction

  initial begin : feq_side
    forever begin
      @(negedge clk_fe);
      feq_drive();
      #(fe_period_ns / 4.0);
      feq_sample();
    end
  end

  always @(posedge clk_fe) begin
    fe_edges = fe_edges + 1;
    if (feq_moved) begin
      if (moved_in_window) begin
        if (window_beats == 0)
          window_first_ns = $realtime;
        window_last_ns = $realtime;
        window_beats++;
      end
      -> feq_beat_moved;
    end
  end

  // deframer driver, after each falling edge of clk_sys
  function automatic void dfr_drive();
    if (dfr_hold) begin
      dfr_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      dfr_ready = 1'b0;
    end else if (stall_pct > 0) begin
      if (random_below(3000) == 0) begin
        stall_left = random_range(100, 800);
        dfr_ready = 1'b0;
      end else begin
        dfr_ready = random_below(100) >= stall_pct;
      end
    end else begin
      dfr_ready = 1'b1;
    end
  endfunction

  // output comparison
  function automatic void open_skip();
    int widened [$];
    foreach (candidates[i])
      for (int lost = 0; lost <= 9; lost++)
        if (!(candidates[i] + lost inside {widened}))
          widened.push_back(candidates[i] + lost);
    candidates = widened;
  endfunction

  function automatic bit segment_complete();
    foreach (candidates[i])
      if (candidates[i] == expect_total[segment_stream])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void close_codeword();
    if (codeword_count > 0 && !codeword_bad)
      codewords_sent++;
  endfunction

  function automatic string codeword_tally();
    return $sformatf("%0d of %0d codewords as sent", codewords_sent, codeword_count);
  endfunction

  function automatic void check_beat(input logic [33:0] beat);
    logic [33:0] expected;
    int          kept [$];
    if (segment_stream < 0)
      fail($sformatf("deframer beat %h taken while no stream is expected", beat));
    if (trace)
      $display("%0.3f ns: %s beat %0d taken: {uncorr %b, cw_start %b, data %h}", $realtime, case_name[segment_stream],
               segment_taken, beat[33], beat[32], beat[31:0]);
    segment_taken++;
    segment_progress_ns = $realtime;

    if (candidates.size() > 1) begin
      foreach (candidates[i])
        if (candidates[i] < expect_total[segment_stream] && expect_at(segment_stream, candidates[i]) === beat)
          kept.push_back(candidates[i] + 1);
      if (kept.size() == 0)
        fail($sformatf("%s: deframer beat %0d is %h and matches none of expected beats %0d to %0d after rst_sys_n",
                       case_name[segment_stream], segment_taken - 1, beat, candidates[0],
                       candidates[candidates.size() - 1]));
      candidates = kept;
      segment_index = candidates[0];
      return;
    end

    segment_index = candidates[0];
    if (segment_index >= expect_total[segment_stream]) begin
      close_codeword();
      fail($sformatf("%s: deframer beat %h after all %0d expected beats; %s", case_name[segment_stream], beat,
                     expect_total[segment_stream], codeword_tally()));
    end
    expected = expect_at(segment_stream, segment_index);
    if (expected[32]) begin
      close_codeword();
      codeword_count++;
      codeword_bad = 1'b0;
    end
    if (beat !== expected) begin
      mismatches++;
      codeword_bad = 1'b1;
      if (mismatches >= max_errors)
        fail($sformatf("%s: deframer beat %0d is {uncorr %b, cw_start %b, data %h}, expected {uncorr %b, cw_start %b, data %h}",
                       case_name[segment_stream], segment_index, beat[33], beat[32], beat[31:0],
                       expected[33], expected[32], expected[31:0]));
      if (mismatches <= ShownMismatches)
        $display("MISMATCH %s beat %0d: {%b %b %h} expected {%b %b %h}", case_name[segment_stream], segment_index,
                 beat[33], beat[32], beat[31:0], expected[33], expected[32], expected[31:0]);
    end
    segment_index++;
    candidates[0] = segment_index;
  endfunction

  // Every step reads exactly one of the two tone window macros, and nothing
  // else reads them, so the model's log of window reads is a log of steps.
  function automatic real window_read_in(input real after_ns, input real until_ns);
    int unsigned count;
    real         read_ns;
    count = window_read_log::count;
    for (int unsigned back = 1; back <= count; back++) begin
      read_ns = window_read_log::times[(count - back) % window_read_log::Entries];
      if (read_ns <= after_ns)
        return -1.0;
      if (read_ns <= until_ns)
        return read_ns;

      // A full log whose oldest entry is still later than the window cannot
      // show the window, so it counts as a step in it.
      if (back == window_read_log::Entries)
        return until_ns;
    end
    return -1.0;
  endfunction

  // rate switch steps
  // No step ends on the first four core-clock edges from the new source. In a
  // switch to clk_sys these are the four clk_sys edges after the one at which
  // sts_rate_hi falls. In a switch to clk_hi the gate enable rose between the
  // second and the first clk_sys edge before the one at which sts_rate_hi
  // rises, so we can only pin down the clk_hi edges after the first of those
  // and up to four clk_hi periods after the second.
  function automatic void open_switch_check(input logic to_hi);
    switch_open = 1'b1;
    switch_to_hi = to_hi;
    switch_edge = sys_edges;
    switch_edge_ns = sys_edge_ns;
    switch_resets = reset_count;
  endfunction

  function automatic void check_switch_steps();
    real   after_ns;
    real   until_ns;
    real   read_ns;
    string change;
    if (!switch_open || sys_edges < switch_edge + (switch_to_hi ? 1 : SwitchQuietEdges))
      return;
    switch_open = 1'b0;
    if (reset_count != switch_resets)
      return;
    if (switch_to_hi) begin
      after_ns = switch_edge_ns - sys_period_ns;
      until_ns = switch_edge_ns - 2.0 * sys_period_ns + real'(SwitchQuietEdges) * hi_period_ns;
      change = "clk_hi after sts_rate_hi rose";
    end else begin
      after_ns = switch_edge_ns;
      until_ns = sys_edge_ns;
      change = "clk_sys after sts_rate_hi fell";
    end
    read_ns = window_read_in(after_ns, until_ns);
    if (read_ns >= 0.0)
      fail($sformatf("step at %0.3f ns, among the first %0d core-clock edges from %s at %0.3f ns", read_ns,
                     SwitchQuietEdges, change, switch_edge_ns));
    switches_checked++;
  endfunction

  // deframer monitor, a quarter period before each rising edge of clk_sys
  function automatic void dfr_sample();
    int          since_core;
    int          after_core;
    int          since_sys;
    int          after_sys;
    bit          core_in;
    bit          sys_in;
    logic [33:0] beat;
    core_in = !rst_core_n;
    sys_in = !rst_sys_n;
    since_core = sys_edges + 1 - core_reset_start_sys;
    after_core = sys_edges + 1 - core_reset_end_sys;
    since_sys = sys_edges + 1 - sys_reset_start_sys;
    after_sys = sys_edges + 1 - sys_reset_end_sys;
    beat = {dfr_uncorr, dfr_cw_start, dfr_data};

    // nothing is judged before the first reset has acted
    if (sys_edges < 3 || monitors_off) begin
      rate_sampled = sts_rate_hi;
      return;
    end

    // output side in reset
    if (((core_in && since_core >= 3) || (sys_in && since_sys >= 3)) && dfr_valid !== 1'b0)
      fail($sformatf("dfr_valid is %b at clk_sys edge %0d after rst_core_n and %0d after rst_sys_n was asserted",
                     dfr_valid, since_core, since_sys));

    // an offered beat stays until taken
    if (out_pending && out_pending_resets == reset_count && !core_in && !sys_in) begin
      if (dfr_valid !== 1'b1 || beat !== out_pending_beat)
        fail($sformatf("deframer beat %h withdrawn or changed to %h (valid %b) before it was taken",
                       out_pending_beat, beat, dfr_valid));
    end
    out_pending = dfr_valid === 1'b1 && !dfr_ready;
    out_pending_beat = beat;
    out_pending_resets = reset_count;

    // protocol error flag
    if (((core_in && since_core >= 16) || (sys_in && since_sys >= 4) || (!sys_in && after_sys <= 3))
        && sts_cfg_err !== 1'b0)
      fail($sformatf("sts_cfg_err is %b at clk_sys edge %0d of rst_core_n, %0d of rst_sys_n, %0d after rst_sys_n",
                     sts_cfg_err, since_core, since_sys, after_sys));
    if (!core_in && !sys_in && after_core > 16 && after_sys > 8 && segment_stream >= 0) begin
      if (sts_cfg_err === 1'b1) begin
        if (!expect_cfg_err[segment_stream])
          check_failed("cfg_err", $sformatf("%s: sts_cfg_err set on a stream without protocol errors",
                                            case_name[segment_stream]));
        err_seen = 1'b1;
      end else if (err_seen) begin
        fail($sformatf("%s: sts_cfg_err is %b after it had been set, with no core reset", case_name[segment_stream],
                       sts_cfg_err));
      end
    end

    // rate status
    if (core_in && since_core >= 6 && sts_rate_hi !== 1'b0)
      fail($sformatf("sts_rate_hi is %b at clk_sys edge %0d of rst_core_n", sts_rate_hi, since_core));
    if (!core_in && (sys_in || after_sys <= 8) && rate_expect == rate_at_sys_reset && sts_rate_hi !== rate_at_sys_reset)
      fail($sformatf("sts_rate_hi changed to %b during rst_sys_n", sts_rate_hi));
    if (!core_in && after_core > 8) begin
      if (sts_rate_hi !== rate_sampled) begin
        if (sts_rate_hi !== rate_expect)
          fail($sformatf("sts_rate_hi changed to %b with no RATE command asking for it", sts_rate_hi));
        if (sts_rate_hi)
          rises_seen++;
        else
          falls_seen++;
        if (!hi_forced_stop)
          open_switch_check(sts_rate_hi);
      end
      check_switch_steps();
      if (sts_rate_hi !== rate_expect && rate_deadline_ns >= 0.0 && $realtime > rate_deadline_ns)
        check_failed("rate", $sformatf("sts_rate_hi is still %b %0.0f ns after the RATE command was taken",
                                       sts_rate_hi, $realtime - rate_moved_ns));
      if (sts_rate_hi === 1'b1 && !hi_enable && !hi_forced_stop)
        fail("sts_rate_hi is high while clk_hi is stopped");
    end
    if (rate_sampled === 1'b1 && sts_rate_hi === 1'b0)
      rate_fell();
    rate_sampled = sts_rate_hi;

    // output beat
    if (dfr_valid === 1'b1 && dfr_ready) begin
      dfr_taken = 1'b1;
      check_beat(beat);
    end
  endfunction

  initial begin : dfr_side
    forever begin
      @(negedge clk_sys);
      dfr_drive();
      #(sys_period_ns / 4.0);
      dfr_sample();
    end
  end

  always @(posedge clk_hi)
    hi_rise_ns = $realtime;

  always @(posedge clk_sys) begin
    sys_edges = sys_edges + 1;
    sys_edge_ns = $realtime;
    if (dfr_taken) begin
      dfr_taken = 1'b0;
      -> dfr_beat_taken;
    end
  end

  // resets
  task automatic assert_resets(input bit fe, input bit core, input bit sys);
    reset_count++;
    if (trace)
      $display("%0.3f ns: asserted rst_fe_n %0d, rst_core_n %0d, rst_sys_n %0d", $realtime, fe, core, sys);
    if (fe) begin
      rst_fe_n = 1'b0;
      fe_reset_start_fe = fe_edges;
    end
    if (core) begin
      rst_core_n = 1'b0;
      if (rate_sampled === 1'b1 && clk_hi === 1'b1 && clk_sys === 1'b0 && $realtime - hi_rise_ns > 0.05 * hi_period_ns
          && sys_edge_ns + sys_period_ns < hi_rise_ns + 0.45 * hi_period_ns)
        core_resets_in_hi_pulse++;
      core_reset_start_fe = fe_edges;
      core_reset_start_sys = sys_edges;
      core_reset_start_ns = $realtime;
      rate_expect = 1'b0;
      close_seen = 1'b0;
      rate_deadline_ns = -1.0;
    end
    if (sys) begin
      rst_sys_n = 1'b0;
      sys_reset_start_sys = sys_edges;
      rate_at_sys_reset = core ? 1'b0 : rate_sampled;
      if (rate_sampled === 1'b1 && !core)
        sys_resets_on_hi++;
    end
  endtask

  task automatic release_resets();
    if (!rst_fe_n) begin
      rst_fe_n = 1'b1;
      fe_reset_end_fe = fe_edges;
    end
    if (!rst_core_n) begin
      rst_core_n = 1'b1;
      core_reset_end_sys = sys_edges;
      core_reset_end_fe = fe_edges;
      core_offer_closed = 1'b0;
    end
    if (!rst_sys_n) begin
      rst_sys_n = 1'b1;
      sys_reset_end_sys = sys_edges;
    end
  endtask

  // A beat held on the FEQ link during a reset must move soon after it. An
  // input reset keeps a full input FIFO full, and the core takes its next
  // beat only once a codeword slot has gone to the deframer, 117 clk_fe
  // cycles after the deframer is released in FUNC_HI.
  localparam int MoveCycles = 64;
  localparam int FullMoveCycles = 256;

  task automatic expect_move_after_release(input string what, input int cycles = MoveCycles);
    int mark;
    if (!feq_valid)
      return;
    mark = moved_beats;
    repeat (cycles) begin
      @(posedge clk_fe);
      if (moved_beats != mark)
        return;
    end
    fail($sformatf("the beat held through %s did not move within %0d clk_fe cycles of the release", what, cycles));
  endtask

  // streams and their expected output
  task automatic start_segment(input int stream);
    segment_stream = stream;
    segment_index = 0;
    segment_taken = 0;
    segment_progress_ns = $realtime;
    candidates = {0};
    err_seen = 1'b0;
    beats_lost = 0;
    codeword_count = 0;
    codewords_sent = 0;
  endtask

  task automatic start_stream(input int stream);
    feed_stream = stream;
    feed_index = 0;
    feed_stop = beat_total[stream];
    feed_on = 1'b1;
    close_seen = 1'b0;
  endtask

  task automatic wait_fed();
    wait (feed_index >= feed_stop && !feq_valid);
  endtask

  task automatic wait_beats(input int count, input string what);
    real start;
    start = $realtime;
    while (segment_taken < count) begin
      @(posedge clk_sys);
      if ($realtime - start > OutputWaitNs)
        fail($sformatf("no deframer beat for %0.0f ns while waiting for %s", OutputWaitNs, what));
    end
  endtask

  task automatic drain_segment();
    string problems [$];
    string text;
    segment_progress_ns = $realtime;
    while (!segment_complete()) begin
      #(100.0);
      if ($realtime - segment_progress_ns > DrainTimeoutNs) begin
        close_codeword();
        fail($sformatf("%s: %0d deframer beats arrived, reaching expected beat %0d of %0d, and none for %0.0f ns; %s",
                       case_name[segment_stream], segment_taken, candidates[0], expect_total[segment_stream],
                       DrainTimeoutNs, codeword_tally()));
      end
    end
    candidates = {expect_total[segment_stream]};
    segment_index = expect_total[segment_stream];
    beats_lost = expect_total[segment_stream] - segment_taken;
    #(QuietNs);
    check_drain_end();
    close_codeword();
    problems = {};
    if (mismatches > 0)
      problems.push_back($sformatf("%0d deframer beats differ from the expected ones", mismatches));
    if (sts_cfg_err !== expect_cfg_err[segment_stream])
      problems.push_back($sformatf("sts_cfg_err is %b after the stream, expected %b", sts_cfg_err,
                                   expect_cfg_err[segment_stream]));
    if (reported.size() > 0)
      problems.push_back($sformatf("%0d checks of the status outputs failed", reported.size()));
    if (problems.size() > 0 && judge_to_end)
      problems.push_back(codeword_tally());
    if (problems.size() > 0) begin
      text = problems[0];
      for (int i = 1; i < problems.size(); i++)
        text = {text, "; ", problems[i]};
      fail($sformatf("%s: %s", case_name[segment_stream], text));
      return;
    end
    $display("%s: all %0d deframer beats match, %0d lost to rst_sys_n, sts_cfg_err %b",
             case_name[segment_stream], expect_total[segment_stream], beats_lost, sts_cfg_err);
  endtask

  // After the last symbol of a stream the block takes exactly DrainSteps drain
  // steps and then none. The steps after the beat that closed the symbol are
  // its two tones, the drain, and the tones of the beats still queued then in
  // the input FIFO and the parser, at most QueuedBeats.
  task automatic check_drain_end();
    int unsigned reads;
    int unsigned steps;
    real         read_ns;
    reads = window_read_log::count;
    #(IdleNs);
    read_ns = window_read_in($realtime - IdleNs, $realtime);
    if (read_ns >= 0.0)
      fail($sformatf("%s: %0d steps in the %0.0f ns after the drain should have ended, the last at %0.3f ns",
                     case_name[segment_stream], window_read_log::count - reads, IdleNs, read_ns));
    if (!close_seen)
      return;
    steps = reads - close_reads;
    if (steps < 2 + DrainSteps || steps > 2 * QueuedBeats + DrainSteps)
      fail($sformatf("%s: %0d steps after the last symbol closed at %0.3f ns, expected %0d to %0d",
                     case_name[segment_stream], steps, close_ns, 2 + DrainSteps, 2 * QueuedBeats + DrainSteps));
    $display("%s: %0d steps after the last symbol closed, then none for %0.0f ns", case_name[segment_stream],
             steps, IdleNs);
  endtask

  task automatic run_stream(input int stream);
    start_segment(stream);
    start_stream(stream);
    wait_fed();
    drain_segment();
  endtask

  // reset sweep offsets, in half periods of the core clock after a transfer
  function automatic real core_offset(input int step);
    return (real'(step % 8) + 0.5) * (rate_sampled === 1'b1 ? hi_period_ns : sys_period_ns) / 2.0;
  endfunction

  // rst_fe_n alone at a symbol boundary, with a restatement of the threshold
  // in flight. The restatement changes nothing whether it is lost or not,
  // so the stream stays comparable bit for bit.
  task automatic input_resets_at(input int boundary, input int first_step, input int count);
    feed_stop = boundary;
    wait_fed();
    #(200.0);
    inject_thresh = beat_thresh[beat_base[feed_stream] + boundary - 1];
    for (int step = first_step; step < first_step + count; step++) begin
      inject_mode = 1'b1;
      @(feq_beat_moved);
      #(core_offset(step));
      assert_resets(1'b1, 1'b0, 1'b0);
      #(ResetNs);
      release_resets();
      expect_move_after_release("rst_fe_n");
      inject_mode = 1'b0;
      wait (!feq_valid);
      #(100.0);
    end
    feed_stop = beat_total[feed_stream];
  endtask

  // rst_sys_n alone after an output beat, every other time with a full output FIFO
  task automatic output_reset(input int step);
    wait_beats(segment_taken + 12, "output traffic before rst_sys_n");
    if (step % 2 == 1) begin
      dfr_hold = 1'b1;
      repeat (40) @(posedge clk_sys);
      dfr_hold = 1'b0;
    end
    @(dfr_beat_taken);
    #((real'(step % 8) + 0.5) * sys_period_ns / 2.0);
    assert_resets(1'b0, 1'b0, 1'b1);
    #(ResetNs);
    release_resets();
    open_skip();
  endtask

  function automatic string offered_kind();
    if (!feq_valid)
      return "none";
    if (present_inject)
      return "restatement";
    if (feq_data[41])
      return feq_data[45:42] == 4'd2 ? "TABLE_DATA" : "command";
    return feq_data[40] ? "start" : "tone";
  endfunction

  // rst_core_n, alone or with the others, and the stream that follows it.
  // The FEQ goes on offering beats until feq_ready falls and then keeps the
  // beat on offer, which moves after the release and must leave no trace.
  // The next stream starts once it has moved.
  // With fe_restart the FEQ is reset as the core reset ends: rst_fe_n falls
  // at the release, and once the input side has seen the release the FEQ
  // withdraws the beat that it held, as a device in reset does. The input side must then forget that beat, and take the
  // next stream's first beat, offered while rst_fe_n still holds the link.
  // Leading settings that repeat the reset values are not sent, so that the
  // loss of the first beat would show.
  function automatic bit is_reset_setting(input logic [47:0] beat);
    if (beat[47:46] != 2'b00 || !beat[41])
      return 1'b0;
    case (beat[45:42])
      4'd3: return beat[0] == 1'b0;
      4'd5: return beat[3:0] == 4'd0;
      4'd6: return beat[4:0] == 5'd16;
      4'd7: return beat[7:0] == 8'd16;
      default: return 1'b0;
    endcase
  endfunction

  task automatic core_reset(input bit with_fe, input bit with_sys, input int next_stream,
                            input bit fe_restart = 1'b0);
    assert_resets(with_fe, 1'b1, with_sys);
    inject_mode = 1'b0;
    fill_mode = 1'b0;
    wait (core_offer_closed);
    feed_on = 1'b0;
    wait (sys_edges >= core_reset_start_sys + 5);
    dfr_hold = 1'b0;
    if (core_reset_start_ns + ResetNs > $realtime)
      #(core_reset_start_ns + ResetNs - $realtime);
    held_kind = offered_kind();
    held_counts[held_kind] = held_counts.exists(held_kind) ? held_counts[held_kind] + 1 : 1;
    release_resets();
    start_segment(next_stream);
    hi_forced_stop = 1'b0;
    if (fe_restart) begin
      assert_resets(1'b1, 1'b0, 1'b0);
      repeat (CoreReleaseEdges + 1) @(posedge clk_fe);
      feq_withdraw = 1'b1;
      wait (!feq_valid);
      start_stream(next_stream);
      while (feed_index < beat_total[next_stream] && is_reset_setting(beat_at(next_stream, feed_index)))
        feed_index++;
      #(ResetNs);
      release_resets();
      $display("%s: rst_fe_n from the release of rst_core_n, the held beat withdrawn", case_name[next_stream]);
      return;
    end
    expect_move_after_release("rst_core_n");
    start_stream(next_stream);
  endtask

  function automatic string held_summary();
    string text;
    int    total;
    text = "";
    total = 0;
    foreach (held_counts[kind]) begin
      text = {text, text == "" ? "" : ", ", $sformatf("%0d %s", held_counts[kind], kind)};
      total += held_counts[kind];
    end
    return $sformatf("beats held through the %0d rst_core_n pulses: %s", total, text);
  endfunction

  // An input reset with the input FIFO full of beats from inside a symbol.
  // The deframer is held from the start of a symbol at or before it until
  // feq_ready has been low for FullRun cycles, and by then more than
  // ParsedBeats of its beats must have moved, so that the FIFO and the parse
  // register hold none of its start. The FEQ stops after the symbol.
  task automatic input_reset_in_symbol(input int symbol, input int held_from);
    int  first;
    int  held;
    real start;
    first = symbol_start(feed_stream, symbol);
    feed_stop = symbol_start(feed_stream, held_from);
    wait_fed();
    dfr_hold = 1'b1;
    feed_stop = next_boundary(feed_stream, first);
    if (feed_stop < 0)
      feed_stop = beat_total[feed_stream];
    start = $realtime;
    while (ready_low_run <= FullRun) begin
      @(posedge clk_fe);
      if ($realtime - start > FillWaitNs)
        fail($sformatf("%s: feq_ready did not stay low in symbol %0d with the deframer held", case_name[feed_stream],
                       symbol));
    end
    held = present_index - first;
    if (present_inject || symbol_of(feed_stream, present_index) != symbol || held <= ParsedBeats)
      fail($sformatf("%s: the input FIFO filled at beat %0d of the stream, not inside symbol %0d beyond its beat %0d",
                     case_name[feed_stream], present_index, symbol, ParsedBeats));
    assert_resets(1'b1, 1'b0, 1'b0);
    #(ResetNs);
    release_resets();
    dfr_hold = 1'b0;
    expect_move_after_release("rst_fe_n with the input FIFO full", FullMoveCycles);
    $display("%s: rst_fe_n with the input FIFO full, beat %0d of symbol %0d on offer", case_name[feed_stream], held,
             symbol);
  endtask

  // An input reset an eighth of a clk_fe period before the start beat of a
  // symbol moves, so that the beat is in the input FIFO as the reset takes
  // hold
  task automatic input_reset_at_start(input int symbol);
    int first;
    int mark;
    first = symbol_start(feed_stream, symbol);
    feed_stop = first;
    wait_fed();
    #(200.0);
    feed_stop = next_boundary(feed_stream, first);
    if (feed_stop < 0)
      feed_stop = beat_total[feed_stream];
    wait (feq_valid && !present_inject && present_index == first);
    mark = moved_beats;
    #(fe_period_ns * 3.0 / 8.0);
    assert_resets(1'b1, 1'b0, 1'b0);
    @(posedge clk_fe);
    if (moved_beats == mark)
      fail($sformatf("%s: the start beat of symbol %0d did not move as rst_fe_n fell", case_name[feed_stream], symbol));
    #(ResetNs);
    release_resets();
    expect_move_after_release("rst_fe_n after a start beat");
    $display("%s: rst_fe_n as the start beat of symbol %0d moved", case_name[feed_stream], symbol);
  endtask

  // A RATE command RateGapNs after the symbol before it, which must switch
  // the core within RateAfterResetNs of moving
  task automatic rate_after_gap(input int index);
    real   start;
    string seen;
    if ((info_at(feed_stream, index) & InfoToHi) == 0)
      fail($sformatf("%s: beat %0d is no RATE command that selects clk_hi", case_name[feed_stream], index));
    feed_stop = index;
    wait_fed();
    #(RateGapNs);
    rate_limit_ns = RateAfterResetNs;
    feed_stop = index + 1;
    wait (feq_valid && present_index == index);
    wait (!feq_valid);
    start = $realtime;
    wait (sts_rate_hi === 1'b1 || $realtime - start > RateAfterResetNs + 20.0);
    seen = sts_rate_hi === 1'b1 ? "rose" : "still low";
    $display("%s: sts_rate_hi %s %0.1f ns after the RATE beat moved, %0.0f ns after the symbol before it, sts_cfg_err %b",
             case_name[feed_stream], seen, $realtime - rate_moved_ns, RateGapNs, sts_cfg_err);
  endtask

  // A core reset a few beats into the last run of TABLE_DATA of the stream,
  // after its output has been checked. The beat held through the reset must
  // be a TABLE_DATA beat.
  task automatic table_run_reset(input int next_stream);
    int run;
    run = last_table_position(feed_stream);
    feed_stop = run;
    wait_fed();
    drain_segment();
    feed_stop = beat_total[feed_stream];
    wait (feed_index >= run + 4);
    @(feq_beat_moved);
    core_reset(1'b0, 1'b0, next_stream);
    if (held_kind != "TABLE_DATA")
      fail($sformatf("%s: a %s beat was held through rst_core_n, not a TABLE_DATA beat", case_name[next_stream],
                     held_kind));
    $display("%s: a TABLE_DATA beat held through rst_core_n", case_name[next_stream]);
  endtask

  // A core reset with the input FIFO full and a start beat on offer. The
  // deframer is held from the first symbol on, and the FEQ fills the FIFO up
  // to a start beat from a given symbol on. The core may resume for a moment
  // and take the start beat, and then the fill is tried again.
  task automatic start_beat_reset(input int fill_from, input int next_stream);
    int  first;
    int  mark;
    real start;
    feed_stop = symbol_start(feed_stream, 0);
    wait_fed();
    dfr_hold = 1'b1;
    first = symbol_start(feed_stream, fill_from);
    feed_stop = first;
    wait_fed();
    inject_thresh = beat_thresh[beat_base[feed_stream] + first];
    feed_stop = beat_total[feed_stream];
    for (int attempt = 0; attempt < 4; attempt++) begin
      fill_reads = window_read_log::count;
      fill_injects = 0;
      fill_offered = 1'b0;
      fill_mode = 1'b1;
      start = $realtime;
      while (!fill_offered || !feq_valid || present_inject) begin
        @(posedge clk_fe);
        if ($realtime - start > FillWaitNs)
          fail($sformatf("%s: the input FIFO did not fill up to a start beat, beat %0d of the stream reached",
                         case_name[feed_stream], feed_index));
      end
      mark = moved_beats;
      while (moved_beats == mark && ready_low_run < FullRun)
        @(posedge clk_fe);
      if (moved_beats == mark)
        break;
    end
    if (!feq_valid || !symbol_first(feed_stream, present_index))
      fail($sformatf("%s: no start beat stayed on offer with the input FIFO full", case_name[feed_stream]));
    $display("%s: input FIFO full with the start beat of symbol %0d on offer, %0d restatements before it",
             case_name[feed_stream], symbol_of(feed_stream, present_index), fill_injects);
    core_reset(1'b0, 1'b0, next_stream);
    if (held_kind != "start")
      fail($sformatf("%s: a %s beat was held through rst_core_n, not a start beat", case_name[next_stream], held_kind));
    $display("%s: a start beat held through rst_core_n", case_name[next_stream]);
  endtask

  // The core reset opens the clk_sys gate at once while the clk_hi gate holds
  // its pulse, so a clk_sys rise before that pulse ends merges the two at the
  // OR (design review, Clock structure review, C11). We pick a clk_hi pulse
  // with a clk_sys rise in its middle and assert the reset halfway to it.
  task automatic core_reset_in_hi_pulse(input int next_stream);
    real gap;
    int  tries;
    wait (rate_sampled === 1'b1);
    gap = 0.0;
    tries = 0;
    while (!(gap > 0.2 * hi_period_ns && gap < 0.4 * hi_period_ns) && tries < 100) begin
      @(posedge clk_hi);
      gap = clk_sys === 1'b0 ? sys_edge_ns + sys_period_ns - $realtime : 0.0;
      tries++;
    end
    #(gap / 2.0);
    core_reset(1'b0, 1'b0, next_stream);
  endtask

  task automatic run_resets();
    int  boundary;
    int  target;
    real start;

    start_segment(0);
    start_stream(0);

    // core reset inside a clk_hi pulse as soon as the stream selects clk_hi
    core_reset_in_hi_pulse(0);

    // input and output side alone, in mid-traffic
    for (int round = 0; round < 4; round++) begin
      boundary = next_boundary(0, feed_index);
      if (boundary < 0)
        fail($sformatf("%s has too few symbol boundaries for the input reset sweep", case_name[0]));
      input_resets_at(boundary, 2 * round, 2);
      output_reset(2 * round);
      output_reset(2 * round + 1);
    end
    if (sys_resets_on_hi == 0)
      fail("no rst_sys_n was applied with the core on clk_hi");
    $display("%s: 8 rst_fe_n and 8 rst_sys_n pulses, %0d beats checked, now at expected beat %0d or later",
             case_name[0], segment_taken, candidates[0]);

    // input side with a full input FIFO, then the core on clk_hi
    if (feed_index > beat_total[0] - 200)
      fail($sformatf("%s is too short for the reset sequence", case_name[0]));
    dfr_hold = 1'b1;
    start = $realtime;
    wait (ready_low_run >= 200 || $realtime - start > 40000.0);
    if (ready_low_run < 200)
      fail("feq_ready did not stay low while the deframer held off");
    @(negedge clk_fe);
    #(fe_period_ns / 8.0);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(ResetNs);
    release_resets();
    dfr_hold = 1'b0;
    expect_move_after_release("rst_fe_n with a full input FIFO", FullMoveCycles);
    repeat (4) @(feq_beat_moved);
    core_reset_in_hi_pulse(0);

    // The mux must leave clk_hi at once even when it has stopped, so we
    // stop it under a running core before this reset.
    wait (feed_index >= beat_total[0] / 4);
    if (rate_sampled !== 1'b1)
      fail($sformatf("%s is not on clk_hi a quarter way through", case_name[0]));
    hi_forced_stop = 1'b1;
    hi_enable = 1'b0;
    hi_stop_ns = $realtime;
    #(20.0);
    core_reset(1'b0, 1'b0, 1);

    // core alone and every reset together, in mid-traffic of the tail stream
    for (int step = 2; step < 8; step++) begin
      target = beat_total[1] * (3 + step % 5) / 10;
      wait (feed_index >= target);
      @(feq_beat_moved);
      #(core_offset(step));
      core_reset(step % 2 == 0, step % 2 == 0, 1, step == 7);
    end
    $display("%s: 9 rst_core_n pulses, 3 of them with every reset", case_name[1]);
    if (core_resets_in_hi_pulse < HiPulseResets)
      fail($sformatf("%0d rst_core_n pulses fell inside a clk_hi pulse with the core on clk_hi, expected %0d",
                     core_resets_in_hi_pulse, HiPulseResets));
    $display("%0d rst_core_n pulses inside a clk_hi pulse with the core on clk_hi", core_resets_in_hi_pulse);

    wait_fed();
    drain_segment();

    // input side alone inside a symbol and as a start beat moves
    core_reset(1'b0, 1'b0, 2);
    input_reset_in_symbol(1, 0);
    rate_after_gap(next_boundary(2, symbol_start(2, 1)));
    input_reset_at_start(2);

    // core resets with a TABLE_DATA beat and a start beat held on the link
    table_run_reset(3);
    wait_fed();
    drain_segment();
    core_reset(1'b0, 1'b0, 4);
    start_beat_reset(1, 5);
    wait_fed();
    drain_segment();
    $display("%s; %0d beats offered in a core reset moved", held_summary(), stale_moves);
  endtask

  // rst_fe_n with the input FIFO full inside the second symbol, and the
  // symbols after it, or a RATE command between symbols and one more symbol
  task automatic run_fe_reset(input bit with_rate);
    start_segment(0);
    start_stream(0);
    input_reset_in_symbol(1, 1);
    if (with_rate)
      rate_after_gap(next_boundary(0, symbol_start(0, 1)));
    feed_stop = beat_total[0];
    wait_fed();
    drain_segment();
  endtask

  // Test mode with every reset held, then a fresh reset and stream. The
  // registers hold scan data afterwards, so nothing is judged until the
  // resets are asserted again in functional mode.
  task automatic scan_excursion();
    assert_resets(1'b1, 1'b1, 1'b1);
    feed_on = 1'b0;
    dfr_hold = 1'b1;
    #(ResetNs);
    monitors_off = 1'b1;
    @(negedge clk_scan);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (30) begin
      scan_in = 16'(random_below(65536));
      @(negedge clk_scan);
    end
    scan_en = 1'b0;
    repeat (2) @(negedge clk_scan);
    test_mode = 1'b0;
    scan_in = '0;
    #(20.0);
    monitors_off = 1'b0;
    assert_resets(1'b1, 1'b1, 1'b1);
    #(ResetNs);
    dfr_hold = 1'b0;
    release_resets();
  endtask

  // tone rate on the FEQ link in the 848 MHz profile
  task automatic report_tone_rate();
    real rate;
    if (window_beats < 2049)
      fail($sformatf("%s: only %0d tones after the first symbol", case_name[0], 2 * (window_beats - 1)));
    rate = 100.0 * 2.0 * real'(window_beats - 1) * hi_period_ns / (window_last_ns - window_first_ns);
    $display("tone rate over %0d tones: %0.3f per 100 clk_hi cycles", 2 * (window_beats - 1), rate);
    $display("FIGURE tone_rate_pct %0.2f", rate);
    $display("FIGURE rate_window_start_ns %0.0f", window_first_ns);
    $display("FIGURE rate_window_end_ns %0.0f", window_last_ns);
  endtask

  // run settings by test
  task automatic configure();
    string main_case;
    string tail_case;
    string more_cases [$];
    int    more_beats;
    real   fe_fixed;
    int    watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("period_ns=%f", hi_period_ns))
      $display("clk_hi period %0.6f ns", hi_period_ns);
    main_case = test_name;
    tail_case = "";
    case (test_name)
      "workload": measure_rate = 1'b1;
      "switch": hi_rest_ns = 400.0;
      "lo_gaps": begin
        main_case = "profile_lo";
        gap_pct = 30;
        stall_pct = 40;
      end
      "cfg_errors": begin
        gap_pct = 10;
        stall_pct = 10;
      end
      "late_rd": stall_pct = 20;
      "settings": begin
        tail_case = "erasures";
        more_cases = {"priors"};
        steady_from = 2;
        gap_pct = 20;
        stall_pct = 20;
      end
      "max_depth": ;
      "noisy": begin
        gap_pct = 15;
        stall_pct = 30;
      end
      "r_zero": gap_pct = 10;
      "resets": begin
        main_case = "workload";
        tail_case = "reset_tail";
        more_cases = {"resets_input", "resets_table", "resets_start", "resets_start_tail"};
        hi_rest_ns = 300.0;
      end
      "clkhi_stopped": begin
        main_case = "reset_tail";
        hi_off_at_start = 1'b1;
        hi_rest_ns = 2000.0;
      end

      // full-size resets of one domain alone, which sign-off does not run
      "fe_reset_rate", "fe_reset_symbols": begin
        max_errors = MaxExpect;
        judge_to_end = 1'b1;
      end
      "core_reset_table", "core_reset_start": begin
        tail_case = {test_name, "_tail"};
        max_errors = MaxExpect;
        judge_to_end = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 32'h0)
      random_state = 32'h1;

    load_case(0, main_case);
    if (tail_case != "")
      load_case(1, tail_case);
    more_beats = 0;
    foreach (more_cases[i]) begin
      load_case(2 + i, more_cases[i]);
      more_beats += beat_total[2 + i];
    end

    fe_period_ns = first_rate[0] == 1 ? fe_fast_ns : fe_slow_ns;
    if ($value$plusargs("fe_ns=%f", fe_fixed)) begin
      fe_period_ns = fe_fixed;
      fe_follows_rate = 1'b0;
    end

    // Sized on simulated time, which a netlist run shares with RTL.
    watchdog_ns = 100000.0 + 40.0 * real'(2 * beat_total[0] + (tail_case != "" ? 8 * beat_total[1] : 0)
                                          + 2 * more_beats)
                  * 100.0 / real'(100 - gap_pct) * 100.0 / real'(100 - stall_pct);
    if ($value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_ns = 1000.0 * real'(watchdog_us);
    $display("test %s: FEQ gaps %0d%%, deframer stalls %0d%%, clk_fe %0.3f ns, watchdog %0.0f ns",
             test_name, gap_pct, stall_pct, fe_period_ns, watchdog_ns);
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: stream %0d at beat %0d of %0d presented, %0d deframer beats taken",
                   feed_stream, feed_index, beat_total[feed_stream], segment_taken));
  end

  initial begin : main
    configure();

    // Every reset falls 1 ps after time zero, before any clock edge, so that
    // models with edge-triggered asynchronous resets see it too.
    hi_enable = !hi_off_at_start;
    if (hi_off_at_start)
      hi_stop_ns = 0.0;
    clocks_enable = 1'b1;
    #0.001;
    rst_fe_n = 1'b0;
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    #(ResetNs);
    release_resets();

    case (test_name)
      "resets": run_resets();
      "fe_reset_rate": run_fe_reset(1'b1);
      "fe_reset_symbols": run_fe_reset(1'b0);
      "core_reset_table": begin
        start_segment(0);
        start_stream(0);
        table_run_reset(1);
        wait_fed();
        drain_segment();
      end
      "core_reset_start": begin
        start_segment(0);
        start_stream(0);
        start_beat_reset(0, 1);
        wait_fed();
        drain_segment();
      end
      "clkhi_stopped": begin
        run_stream(0);
        scan_excursion();
        run_stream(0);
      end
      default: begin
        run_stream(0);
        for (int stream = 1; stream < Streams && case_name[stream] != ""; stream++) begin
          // Streams from steady_from on go without FEQ gaps or deframer
          // stalls, so their steps do not depend on the seed.
          if (stream >= steady_from) begin
            gap_pct = 0;
            stall_pct = 0;
            gap_left = 0;
            stall_left = 0;
          end
          core_reset(1'b0, 1'b0, stream);
          wait_fed();
          drain_segment();
        end
      end
    endcase

    case (test_name)
      "workload": report_tone_rate();
      "switch": begin
        if (rises_expected[0] == 0 || falls_expected[0] == 0)
          fail($sformatf("%s switches %0d times up and %0d down", case_name[0], rises_expected[0], falls_expected[0]));
        if (rises_seen != rises_expected[0] || falls_seen != falls_expected[0])
          fail($sformatf("sts_rate_hi rose %0d and fell %0d times, expected %0d and %0d", rises_seen, falls_seen,
                         rises_expected[0], falls_expected[0]));
        if (hi_stops < falls_expected[0])
          fail($sformatf("clk_hi was stopped %0d times for %0d falls of sts_rate_hi", hi_stops, falls_expected[0]));
        if (switches_checked != rises_expected[0] + falls_expected[0])
          fail($sformatf("steps were checked at %0d of %0d rate switches", switches_checked,
                         rises_expected[0] + falls_expected[0]));
        $display("sts_rate_hi rose %0d and fell %0d times, clk_hi stopped %0d times, steps checked at %0d switches",
                 rises_seen, falls_seen, hi_stops, switches_checked);
      end
      "clkhi_stopped": begin
        if (first_rate_hi[0] >= 17 && moved_at_hi_start < 17)
          fail($sformatf("only %0d beats moved before clk_hi started", moved_at_hi_start));
        $display("%0d beats moved before clk_hi started", moved_at_hi_start < 0 ? moved_beats : moved_at_hi_start);
      end
      default: ;
    endcase

    if (mismatches > 0)
      fail($sformatf("%0d deframer beats differ from the expected ones", mismatches));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
