// Clock gate for a static enable
module sdm_clock_and (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  assign gated_clk = clk & enable;

endmodule
