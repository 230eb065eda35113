// Scan shift through every chain of a hillerod_sdm netlist
`timescale 1ns/1ps

module gate_scan_tb;

  localparam int MaxCycles = 4096;
  localparam real ScanPeriodNs = 10.0;

  logic        clk_scan = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [MaxCycles];
  logic [31:0] cycles [1];
  string       stimulus;

  hillerod_sdm dut (
    .clk_hi      (1'b0),
    .clk_sys     (1'b0),
    .clk_fe      (1'b0),
    .clk_scan    (clk_scan),
    .rst_fe_n    (1'b1),
    .rst_core_n  (1'b1),
    .rst_sys_n   (1'b1),
    .feq_valid   (1'b0),
    .feq_data    (48'd0),
    .feq_ready   (),
    .dfr_valid   (),
    .dfr_data    (),
    .dfr_cw_start(),
    .dfr_uncorr  (),
    .dfr_ready   (1'b0),
    .sts_rate_hi (),
    .sts_cfg_err (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(ScanPeriodNs / 2.0) clk_scan = ~clk_scan;

  // Each line holds scan_out after one rising edge of clk_scan, sampled
  // before the next scan_in is applied.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus))
      $fatal(1, "no +stimulus file");
    $readmemh({stimulus, ".count"}, cycles);
    $readmemh({stimulus, ".hex"}, pattern);
    if (cycles[0] == 0 || cycles[0] > MaxCycles)
      $fatal(1, "stimulus of %0d cycles", cycles[0]);
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= int'(cycles[0]); cycle++) begin
      @(negedge clk_scan);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle < int'(cycles[0]))
        scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
