// Rate switches of an SDF-annotated hillerod_sdm netlist in Icarus
`timescale 1ns/1ps

// Shortest high and low phase of one clock pin, and its latest delay after a reference clock
module gate_clock_pulses #(
  parameter int Index = 0
) (
  input clock,
  input reference,
  input armed
);

  real last_edge_ns = -1.0;
  real reference_ns = -1.0;
  real shortest_high_ns = 1.0e9;
  real shortest_low_ns = 1.0e9;
  real high_at_ns = 0.0;
  real low_at_ns = 0.0;
  real latency_ns = -1.0;
  int  phases = 0;
  int  unknown = 0;

  always @(posedge reference)
    reference_ns = $realtime;

  always @(clock) begin
    real width;
    if (!armed) begin
      last_edge_ns = -1.0;
    end else if (clock !== 1'b0 && clock !== 1'b1) begin
      unknown++;
      last_edge_ns = -1.0;
    end else begin
      if (clock === 1'b1 && reference_ns >= 0.0)
        latency_ns = $realtime - reference_ns;
      if (last_edge_ns >= 0.0) begin
        width = $realtime - last_edge_ns;
        phases++;
        if (clock === 1'b0 && width < shortest_high_ns) begin
          shortest_high_ns = width;
          high_at_ns = $realtime;
        end
        if (clock === 1'b1 && width < shortest_low_ns) begin
          shortest_low_ns = width;
          low_at_ns = $realtime;
        end
      end
      last_edge_ns = $realtime;
    end
  end

  final
    $display("PULSE %0d: %0d phases, shortest high %0.4f ns at %0.3f ns, shortest low %0.4f ns at %0.3f ns, latency %0.4f ns, %0d unknown",
             Index, phases, shortest_high_ns, high_at_ns, shortest_low_ns, low_at_ns, latency_ns, unknown);

endmodule

module gate_switch_sdf_tb;

  `include "gate_nets.svh"

  localparam int MaxBeats = 4096;
  localparam int MaxExpect = 2048;
  localparam real SettleNs = 20.0;
  localparam real ResetNs = 80.0;
  localparam real ArmDelayNs = 8.0;
  localparam real HiRestNs = 400.0;
  localparam real HiLeadNs = 40.0;
  localparam real QuietNs = 200.0;
  localparam real StallNs = 5000.0;

  localparam logic [3:0] InfoTone = 4'h1;
  localparam logic [3:0] InfoToHi = 4'h2;
  localparam logic [3:0] InfoToLo = 4'h4;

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
  logic        sts_rate_hi;
  logic        sts_cfg_err;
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
    .dfr_ready   (1'b1),
    .sts_rate_hi (sts_rate_hi),
    .sts_cfg_err (sts_cfg_err),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clocks
  real  hi_period_ns = 1.179423;
  real  sys_period_ns = 2.0;
  real  fe_period_ns = 4.717693;
  real  scan_period_ns = 10.0;
  logic hi_running = 1'b0;
  logic clocks_running = 1'b0;
  real  hi_changed_ns = 0.0;
  bit   armed = 1'b0;

  hillerod_sdm_tb_clock clock_hi (.period_ns(hi_period_ns), .enable(hi_running), .clk(clk_hi));
  hillerod_sdm_tb_clock clock_sys (.period_ns(sys_period_ns), .enable(clocks_running), .clk(clk_sys));
  hillerod_sdm_tb_clock clock_fe (.period_ns(fe_period_ns), .enable(clocks_running), .clk(clk_fe));
  hillerod_sdm_tb_clock clock_scan (.period_ns(scan_period_ns), .enable(clocks_running), .clk(clk_scan));

  // case
  string       case_base;
  string       sdf_file;
  logic [47:0] beats [MaxBeats];
  logic [33:0] expected [MaxExpect];
  logic [31:0] counts [3];
  logic [3:0]  info [MaxBeats];
  int          beat_total;
  int          expect_total;
  int          tones_expected = 0;
  int          rises_expected = 0;
  int          falls_expected = 0;

  // The parser's view of the stream: which beats carry tones and which RATE
  // commands change the profile.
  task automatic scan_case();
    bit   open;
    int   left;
    int   tones;
    logic rate;
    open = 1'b0;
    left = 0;
    tones = 16384;
    rate = 1'b0;
    for (int i = 0; i < beat_total; i++) begin
      info[i] = 4'h0;
      if (beats[i][47:46] == 2'b00 && beats[i][41]) begin
        if (!open && beats[i][45:42] == 4'd3 && beats[i][0] != rate) begin
          info[i] = beats[i][0] ? InfoToHi : InfoToLo;
          rate = beats[i][0];
          if (rate)
            rises_expected++;
          else
            falls_expected++;
        end
        if (!open && beats[i][45:42] == 4'd4 && beats[i][0] == 1'b0 && beats[i][14:0] >= 15'd8
            && beats[i][14:0] <= 15'd16384)
          tones = int'(beats[i][14:0]);
      end else if (beats[i][47:46] == 2'b00) begin
        if (!open && beats[i][40]) begin
          open = 1'b1;
          left = tones;
        end
        if (open) begin
          info[i] = info[i] | InfoTone;
          tones_expected += 2;
          left -= 2;
          if (left == 0)
            open = 1'b0;
        end
      end
    end
  endtask

  // FEQ link
  int   fed = 0;
  int   tones_in = 0;
  bit   moved = 1'b0;
  logic rate_expect = 1'b0;
  real  progress_ns = 0.0;

  // clk_hi runs for a while before a RATE command selects it, after a rest
  function automatic bit hi_ready();
    if (!hi_running) begin
      if ($realtime - hi_changed_ns >= HiRestNs) begin
        hi_running = 1'b1;
        hi_changed_ns = $realtime;
      end
      return 1'b0;
    end
    return $realtime - hi_changed_ns >= HiLeadNs;
  endfunction

  always @(negedge clk_fe) begin
    if (moved) begin
      feq_valid = 1'b0;
      moved = 1'b0;
      fed++;
    end
    if (!feq_valid && rst_fe_n && fed < beat_total && ((info[fed] & InfoToHi) == 0 || hi_ready())) begin
      feq_data = beats[fed];
      feq_valid = 1'b1;
    end
  end

  always @(posedge clk_fe) begin
    if (feq_valid && feq_ready === 1'b1) begin
      moved = 1'b1;
      progress_ns = $realtime;
      if ((info[fed] & InfoTone) != 0)
        tones_in += 2;
      if ((info[fed] & (InfoToHi | InfoToLo)) != 0)
        rate_expect = (info[fed] & InfoToHi) != 0;
    end
  end

  // deframer link
  int   beats_out = 0;
  int   mismatches = 0;
  int   unknown_outputs = 0;
  int   rises = 0;
  int   falls = 0;
  logic rate_seen = 1'b0;

  always @(posedge clk_sys) begin
    if (armed) begin
      if (^{dfr_valid, sts_rate_hi} === 1'bx) begin
        unknown_outputs++;
        if (unknown_outputs <= 5)
          $display("UNKNOWN dfr_valid %b, sts_rate_hi %b at %0.3f ns", dfr_valid, sts_rate_hi, $realtime);
      end
      if (dfr_valid === 1'b1) begin
        if (beats_out >= expect_total || {dfr_uncorr, dfr_cw_start, dfr_data} !== expected[beats_out]) begin
          mismatches++;
          if (mismatches <= 5)
            $display("MISMATCH deframer beat %0d at %0.3f ns: {%b %b %h}, expected {%b %b %h}", beats_out, $realtime,
                     dfr_uncorr, dfr_cw_start, dfr_data, expected[beats_out][33], expected[beats_out][32],
                     expected[beats_out][31:0]);
        end
        beats_out++;
        progress_ns = $realtime;
      end
      if (sts_rate_hi === 1'b1 && rate_seen !== 1'b1)
        rises++;
      if (sts_rate_hi === 1'b0 && rate_seen === 1'b1) begin
        falls++;

        // clk_hi may stop once sts_rate_hi has fallen
        if (rate_expect == 1'b0 && !(feq_valid && (info[fed] & InfoToHi) != 0)) begin
          hi_running = 1'b0;
          hi_changed_ns = $realtime;
        end
      end
      rate_seen = sts_rate_hi;
    end
  end

  // switch time, from the parser's rate flop to the end of the hold at the controller's switch flop
  wire  rate_flop = `GATE_RATE_FLOP ;
  wire  switch_flop = `GATE_SWITCH_FLOP ;
  wire  hi_gated = `GATE_HI_GATED ;
  wire  sys_gated = `GATE_SYS_GATED ;
  wire  either_gated = hi_gated | sys_gated;
  logic rate_low;
  logic switch_idle;
  bit   pending = 1'b0;
  bit   to_hi;
  bit   holding;
  real  request_ns;
  real  first_edge_ns;
  int   switches = 0;

  always @(rate_flop) begin
    if (armed) begin
      if (pending)
        $display("SWITCH ERROR at %0.3f ns: request while the one from %0.3f ns is open", $realtime, request_ns);
      pending = 1'b1;
      to_hi = rate_flop !== rate_low;
      holding = 1'b0;
      request_ns = $realtime;
      first_edge_ns = -1.0;
    end
  end

  task automatic first_edge(input bit new_hi);
    if (armed && pending && to_hi == new_hi && first_edge_ns < 0.0)
      first_edge_ns = $realtime;
  endtask

  always @(posedge hi_gated)
    first_edge(1'b1);

  always @(posedge sys_gated)
    first_edge(1'b0);

  always @(switch_flop) begin
    if (armed && pending) begin
      if (switch_flop !== switch_idle) begin
        holding = 1'b1;
      end else if (holding) begin
        pending = 1'b0;
        switches++;
        if (first_edge_ns < 0.0)
          $display("SWITCH ERROR at %0.3f ns: hold dropped before the first edge from %0s", $realtime,
                   to_hi ? "clk_hi" : "clk_sys");
        $display("SWITCH to %0s: request at %0.3f ns, first edge from it at %0.3f ns (%0.2f cycles), hold dropped at %0.3f ns, %0.2f clk_sys cycles",
                 to_hi ? "clk_hi" : "clk_sys", request_ns, first_edge_ns, (first_edge_ns - request_ns) / sys_period_ns,
                 $realtime, ($realtime - request_ns) / sys_period_ns);
      end
    end
  end

  // clock pins
  `include "gate_probes.svh"

  // run
  initial begin
    if (!$value$plusargs("case=%s", case_base) || !$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR: +case=BASE and +sdf=FILE are needed");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    for (int i = 0; i < 3; i++)
      counts[i] = '0;
    $readmemh({case_base, ".count.hex"}, counts);
    beat_total = int'(counts[0]);
    expect_total = int'(counts[1]);
    if (beat_total <= 0 || beat_total > MaxBeats || expect_total <= 0 || expect_total > MaxExpect) begin
      $display("ERROR: case %s has %0d beats and %0d expected beats", case_base, beat_total, expect_total);
      $finish;
    end
    $readmemh({case_base, ".beats.hex"}, beats, 0, beat_total - 1);
    $readmemh({case_base, ".expect.hex"}, expected, 0, expect_total - 1);
    scan_case();
    $display("case %s: %0d beats, %0d tones, %0d expected deframer beats, %0d switches up and %0d down", case_base,
             beat_total, tones_expected, expect_total, rises_expected, falls_expected);

    // Every reset falls 1 ps after time zero. The clocks start later, once the
    // constant inputs have passed the port buffers, which takes a few ns in a
    // run with delays: a flop clocked earlier would take an unknown scan
    // enable and keep an unknown that no real flop holds.
    #0.001;
    rst_fe_n = 1'b0;
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    #(SettleNs);
    clocks_running = 1'b1;
    hi_running = 1'b1;
    hi_changed_ns = $realtime;
    #(ResetNs);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    rst_sys_n = 1'b1;

    // The rate and switch flops may hold either polarity, so their levels after
    // reset are the 424 MHz profile and no switch.
    #(ArmDelayNs);
    rate_low = rate_flop;
    switch_idle = switch_flop;
    if ((rate_low !== 1'b0 && rate_low !== 1'b1) || (switch_idle !== 1'b0 && switch_idle !== 1'b1))
      $display("SWITCH ERROR at %0.3f ns: rate flop %b and switch flop %b after reset", $realtime, rate_low,
               switch_idle);
    armed = 1'b1;
    progress_ns = $realtime;

    while (!(fed >= beat_total && beats_out >= expect_total) && $realtime - progress_ns < StallNs)
      #(100.0);
    if (fed < beat_total || beats_out < expect_total)
      $display("STALLED at %0.3f ns: %0d of %0d beats fed, %0d of %0d deframer beats out", $realtime, fed, beat_total,
               beats_out, expect_total);
    #(QuietNs);
    $display("TONES in %0d of %0d, deframer beats out %0d of %0d (%0d bytes), %0d mismatches, %0d unknown", tones_in,
             tones_expected, beats_out, expect_total, 4 * beats_out, mismatches, unknown_outputs);
    $display("RATES sts_rate_hi rose %0d of %0d and fell %0d of %0d times, %0d switches measured, %0d open", rises,
             rises_expected, falls, falls_expected, switches, pending);
    $finish;
  end

endmodule
