// Core clock selection between clk_hi and clk_sys, and the rate switch.
// Each source has a chain of two flops in its own clock ahead of a clock gate, and a chain may
// enable only while the other source's gate enable is low, so the two gated clocks never overlap.
// For a switch we hold the step, move the select, and release the step once the core clock's own
// copy of the two gate enables shows the new source alone.
module sdm_clock_control (
  input  logic clk_hi,
  input  logic clk_sys,
  input  logic clk_fe,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst,
  input  logic rate_hi,
  output logic switching,
  output logic clk_core,
  output logic clk_in,
  output logic clk_out,
  output logic sts_rate_hi
);

  logic select_hi;
  logic switch_active;
  logic hi_chain;
  logic hi_enable;
  logic sys_chain;
  logic sys_enable;
  logic hi_gate_enable;
  logic sys_gate_enable;
  logic hi_gated;
  logic sys_gated;
  logic scan_gated;
  logic hi_enable_core;
  logic sys_enable_core;
  logic new_source_alone;

  // enable chains
  // The reset is released with each chain's input already at its reset value (the select is held
  // at clk_sys by the core reset for longer), so recovery at the release cannot upset a chain.
  always_ff @(posedge clk_hi or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hi_chain  <= 1'b0;
      hi_enable <= 1'b0;
    end else begin
      hi_chain  <= select_hi & ~sys_enable;
      hi_enable <= hi_chain;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sys_chain  <= 1'b1;
      sys_enable <= 1'b1;
    end else begin
      sys_chain  <= ~select_hi & ~hi_enable;
      sys_enable <= sys_chain;
    end
  end

  // gates and the core clock
  // Each source passes one gate and one OR on its way to the core tree, so
  // that clk_hi, clk_sys and clk_scan reach it through cells of the same kind
  // and depth. test_mode is static: it closes the functional gates in test and
  // opens the scan gate, which can therefore be a plain AND.
  assign hi_gate_enable  = hi_enable & ~test_mode;
  assign sys_gate_enable = sys_enable & ~test_mode;

  sdm_clock_gate u_hi_gate (
    .clk        (clk_hi),
    .enable     (hi_gate_enable),
    .test_enable(1'b0),
    .gated_clk  (hi_gated)
  );

  sdm_clock_gate u_sys_gate (
    .clk        (clk_sys),
    .enable     (sys_gate_enable),
    .test_enable(1'b0),
    .gated_clk  (sys_gated)
  );

  sdm_clock_and u_scan_gate (
    .clk   (clk_scan),
    .enable(test_mode),
    .gated_clk(scan_gated)
  );

  sdm_clock_or u_core_or (
    .clk_a(hi_gated),
    .clk_b(sys_gated),
    .clk_c(scan_gated),
    .clk  (clk_core)
  );

  // side clocks
  sdm_clock_mux u_in_mux (
    .clk_func   (clk_fe),
    .clk_test   (clk_scan),
    .select_test(test_mode),
    .clk        (clk_in)
  );

  sdm_clock_mux u_out_mux (
    .clk_func   (clk_sys),
    .clk_test   (clk_scan),
    .select_test(test_mode),
    .clk        (clk_out)
  );

  // mode controller
  sdm_sync #(
    .WIDTH(2)
  ) u_enable_sync (
    .clk(clk_core),
    .d  ({hi_enable, sys_enable}),
    .q  ({hi_enable_core, sys_enable_core})
  );

  assign new_source_alone = select_hi ? (hi_enable_core & ~sys_enable_core)
                                      : (sys_enable_core & ~hi_enable_core);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      select_hi     <= 1'b0;
      switch_active <= 1'b0;
    end else if (!switch_active) begin
      if (rate_hi != select_hi)
        switch_active <= 1'b1;
    end else if (select_hi != rate_hi) begin
      select_hi <= rate_hi;
    end else if (new_source_alone) begin
      switch_active <= 1'b0;
    end
  end

  assign switching = switch_active | (rate_hi != select_hi);

  // rate status
  sdm_sync u_rate_sync (
    .clk(clk_out),
    .d  (hi_enable),
    .q  (sts_rate_hi)
  );

`ifndef SYNTHESIS
  // switch time check
  // A switch is timed from the core edge at which rate_hi changes to the core edge at which
  // switch_active falls, in periods of clk_sys. The check looks one core edge back, where
  // switch_active shows what the edge before did. A hold still up 8 periods after the request
  // fails at the next clk_sys edge, so a switch that never ends fails too.
  localparam real LimitCycles = 8.0;

  // The check starts once the core reset has been seen, because the flops
  // start random in gate-level and random-start runs.
  bit      reset_seen = 1'b0;
  bit      switch_timed = 1'b0;
  bit      switch_to_hi;
  realtime request_time;
  realtime core_edge_time = 0.0;
  realtime sys_edge_time = -1.0;
  realtime sys_period = 0.0;
  real     switch_cycles;

  always @(posedge clk_core) begin
    if (switch_timed && !switch_active) begin
      switch_timed = 1'b0;
      switch_cycles = (core_edge_time - request_time) / sys_period;
      $display("rate switch to %0s: hold dropped %0.2f clk_sys cycles after the request",
               switch_to_hi ? "clk_hi" : "clk_sys", switch_cycles);
      assert (switch_cycles <= LimitCycles)
        else $error("rate switch to %0s took %0.2f clk_sys cycles", switch_to_hi ? "clk_hi" : "clk_sys",
                    switch_cycles);
    end

    if (rst === 1'b1)
      reset_seen = 1'b1;
    if (!reset_seen || rst !== 1'b0 || test_mode !== 1'b0 || sys_period == 0.0) begin
      switch_timed = 1'b0;
    end else if (!switch_timed && !switch_active && rate_hi != select_hi) begin
      switch_timed = 1'b1;
      switch_to_hi = rate_hi;
      request_time = core_edge_time;
    end
    core_edge_time = $realtime;
  end

  always @(posedge clk_sys) begin
    if (sys_edge_time >= 0.0)
      sys_period = $realtime - sys_edge_time;
    sys_edge_time = $realtime;
    if (switch_timed && switch_active === 1'b1 && $realtime - request_time > LimitCycles * sys_period) begin
      switch_timed = 1'b0;
      $error("rate switch to %0s still holding %0.2f clk_sys cycles after the request",
             switch_to_hi ? "clk_hi" : "clk_sys", ($realtime - request_time) / sys_period);
    end
  end
`endif

endmodule
