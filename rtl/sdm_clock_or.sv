// OR of three gated clocks
module sdm_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_c,
  output logic clk
);

  assign clk = clk_a | clk_b | clk_c;

endmodule
