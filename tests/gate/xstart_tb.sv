// Four-state start of a hillerod_sdm netlist: no control output unknown after reset
`timescale 1ns/1ps

module gate_xstart_tb;

  `include "gate_nets.svh"

  localparam real ResetNs = 80.0;
  localparam real SettleNs = 16.0;
  localparam real RunNs = 1000.0;
  localparam real CoreWatchNs = 40.0;

  logic        clk_hi = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_fe_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_sys_n = 1'b1;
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
    .feq_valid   (1'b0),
    .feq_data    (48'd0),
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
  bit  hi_stopped = 1'b0;
  real fe_period_ns = 2.358846;

  initial begin
    hi_stopped = $test$plusargs("hi_stopped");
    if (hi_stopped)
      fe_period_ns = 4.717693;
  end

  always #(1.179423 / 2.0) clk_hi = hi_stopped ? 1'b0 : ~clk_hi;
  always #(1.0) clk_sys = ~clk_sys;
  always #(fe_period_ns / 2.0) clk_fe = ~clk_fe;
  always #(5.0) clk_scan = ~clk_scan;

  // watched nets
  wire [21:0] controls = {feq_ready, dfr_valid, dfr_cw_start, dfr_uncorr, sts_rate_hi, sts_cfg_err, scan_out};
  wire        core_clock = `GATE_CORE_CLOCK ;

  function automatic string control_name(input int bit_index);
    string names [6] = '{"sts_cfg_err", "sts_rate_hi", "dfr_uncorr", "dfr_cw_start", "dfr_valid", "feq_ready"};
    if (bit_index < 16)
      return $sformatf("scan_out[%0d]", bit_index);
    return names[bit_index - 16];
  endfunction

  int  errors = 0;
  bit  watch_controls = 1'b0;
  bit  watch_core = 1'b0;
  int  core_edges = 0;
  bit  core_unknown = 1'b0;
  bit  control_unknown [22];
  real known_since [22];

  // Each net is reported once, at its first unknown value.
  task automatic check_controls();
    for (int i = 0; i < 22; i++) begin
      if ($isunknown(controls[i]) && !control_unknown[i]) begin
        control_unknown[i] = 1'b1;
        errors++;
        $display("UNKNOWN %s is %b at %0.3f ns", control_name(i), controls[i], $realtime);
      end
    end
  endtask

  task automatic check_core();
    if ($isunknown(core_clock) && !core_unknown) begin
      core_unknown = 1'b1;
      errors++;
      $display("UNKNOWN core clock is %b at %0.3f ns", core_clock, $realtime);
    end
  endtask

  // first time each output was known, for the log
  initial begin
    for (int i = 0; i < 22; i++)
      known_since[i] = -1.0;
  end

  always @(controls) begin
    for (int i = 0; i < 22; i++) begin
      if ($isunknown(controls[i]))
        known_since[i] = -1.0;
      else if (known_since[i] < 0.0)
        known_since[i] = $realtime;
    end
    if (watch_controls)
      check_controls();
  end

  always @(core_clock) begin
    if (watch_core)
      check_core();
  end

  always @(posedge core_clock) begin
    if (watch_core && core_clock === 1'b1)
      core_edges++;
  end

  // Every reset falls 1 ps after time zero, before any clock edge, because a
  // level present from time zero is no event to an edge-triggered model.
  // The core clock must run during the reset already, because the core
  // reset synchronizer works on it.
  initial begin
    #0.001;
    rst_fe_n = 1'b0;
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    #(CoreWatchNs);
    watch_core = 1'b1;
    check_core();
    #(ResetNs - CoreWatchNs);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    rst_sys_n = 1'b1;
    #(SettleNs);
    watch_controls = 1'b1;
    check_controls();
    #(RunNs);
    for (int i = 21; i >= 0; i--) begin
      if (known_since[i] < 0.0)
        $display("%s unknown at the end", control_name(i));
      else
        $display("%s known from %0.3f ns", control_name(i), known_since[i]);
    end
    if (real'(core_edges) < (RunNs + ResetNs + SettleNs - CoreWatchNs) / 2.0 - 2.0) begin
      errors++;
      $display("STOPPED core clock rose only %0d times in %0.0f ns", core_edges, RunNs + ResetNs + SettleNs - CoreWatchNs);
    end
    $display("start with clk_hi %s: core clock rose %0d times, %0d errors",
             hi_stopped ? "stopped" : "running", core_edges, errors);
    if (errors == 0)
      $display("XSTART PASS");
    else
      $display("XSTART FAIL");
    $finish;
  end

endmodule
