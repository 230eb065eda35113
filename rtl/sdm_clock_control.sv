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

  // switch time check
  // The counter runs on clk_sys and sees only edges after the request, so fewer than 8 of them
  // before the core edge at which the hold drops means the switch ended within 8 cycles.
  logic       switch_timed;
  logic [3:0] switch_sys_edges;
  logic       hold_drop;

  assign hold_drop = switch_active & (select_hi == rate_hi) & new_source_alone;

  always_ff @(posedge clk_core) begin
    if (rst)
      switch_timed <= 1'b0;
    else if (!switch_active && rate_hi != select_hi)
      switch_timed <= 1'b1;
    else if (hold_drop)
      switch_timed <= 1'b0;
  end

  always_ff @(posedge clk_sys) begin
    if (!switch_timed)
      switch_sys_edges <= 4'd0;
    else if (switch_sys_edges != 4'd15)
      switch_sys_edges <= switch_sys_edges + 4'd1;
  end

  // The check starts once the core reset has been seen, because the flops
  // start random in gate-level and random-start runs.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !rst && !test_mode && switch_timed && hold_drop)
      assert (switch_sys_edges < 4'd8)
        else $error("rate switch took %0d clk_sys edges", switch_sys_edges);
  end

endmodule
